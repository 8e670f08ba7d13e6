# Read-back sessions of the hand-off views

source flow/settings.tcl
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
switch $corner {
  slow { set libs $slow_libs }
  typ { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "no corner $corner" }
}

# Run a script and return what it reported, warnings included, with a line for an error that stopped it
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

# Fail on any warning or error in what a step reported
proc judge {name text} {
  set troubles [regexp -all -line -inline {^.*(?:\[WARNING|\[ERROR|^Error).*$} $text]
  foreach line $troubles {
    puts "$name: $line"
  }
  if {[llength $troubles]} {
    puts "check_views: $name FAIL"
  } else {
    puts "check_views: $name PASS"
  }
}

# Read the kit's LEFs and the corner's cell and SRAM models
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $libs {
  read_liberty $lib
}

switch $step {
  top {
    # Link a top around the block, which the block's LEF and model alone describe
    set name "top_$corner"
    set text [captured {
      read_lef $::env(CHECK_LEF)
      read_liberty $::env(CHECK_LIB)
      read_verilog $::env(CHECK_TOP)
      link_design chip_top
    }]
    puts -nonewline $text
    set block [get_cells -quiet u_block]
    if {[llength $block] != 1 || [get_property $block ref_name] ne $top} {
      append text "\nError: u_block is not linked to $top"
    } else {
      set master [[[ord::get_db_block] findInst u_block] getMaster]
      set ports [llength [get_pins -of_objects $block]]
      puts "top: u_block is a [get_property $block ref_name] of [$master getWidth] by [$master getHeight] DBU with $ports pins in the model and [llength [$master getMTerms]] in the LEF"
      if {$ports + 2 != [llength [$master getMTerms]]} {
        append text "\nError: the model and the LEF disagree on the pins"
      }
    }
    judge $name $text
  }

  sdc {
    # Read a mode's constraints view against the routed netlist
    set mode $::env(CHECK_MODE)
    set name "sdc_${mode}_$corner"
    read_verilog $views/$top.v
    link_design $top
    set text [captured {
      read_sdc $views/${top}_$mode.sdc
    }]
    set lines 0
    set source [open $views/${top}_$mode.sdc]
    foreach line [split [read $source] \n] {
      if {[string trim $line] ne "" && ![string match "#*" $line]} {
        incr lines
      }
    }
    close $source
    puts "sdc: $mode at $corner, $lines lines read, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    if {[llength [all_clocks]] != 2} {
      append text "\nError: the $mode constraints make [llength [all_clocks]] clocks, not 2"
    }
    judge $name $text
  }

  timing {
    # Time the routed netlist with its parasitics, under the functional constraints without port budgets
    set name "timing_$corner"
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
    set sdc $out/timing_$corner.sdc
    set source [open $views/${top}_func.sdc]
    set sink [open $sdc w]
    foreach line [split [read $source] \n] {
      if {![regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load|set_input_transition|set_clock_uncertainty) } $line]} {
        puts $sink $line
      }
    }
    close $source
    close $sink
    set text [captured {
      read_sdc $sdc
    }]

    # Time each of the model's figures at its table point, from the port with no outside delay or to it
    set source [open $::env(CHECK_ARCS)]
    set rows [lsort -real -index 4 [lmap line [split [string trim [read $source]] \n] { split $line \t }]]
    close $source
    set sink [open $out/block_$corner.tsv w]
    foreach row $rows {
      lassign $row port figure clock edge clock_slew other value
      set_input_transition $clock_slew [get_ports $clock]
      set path_delay [expr {$figure in {setup late} ? "max" : "min"}]
      if {$figure in {setup hold}} {
        set_input_transition $other [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay -group_path_count 100]
      } else {
        set_load $other [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay -group_path_count 100]
      }
      set result none
      foreach end $ends {
        if {[get_name [$end target_clk]] ne $clock} {
          continue
        }
        # Setup and hold as the model counts them: the data's lead over the clock at the register, plus the check's margin
        set arrival [$end data_arrival_time]
        switch $figure {
          setup { set figure_ns [expr {($arrival - [$end target_clk_delay] + [$end margin]) * 1e9}] }
          hold { set figure_ns [expr {([$end target_clk_delay] - $arrival + [$end margin]) * 1e9}] }
          default { set figure_ns [expr {$arrival * 1e9}] }
        }
        if {$result eq "none" || ($figure eq "early" ? $figure_ns < $result : $figure_ns > $result)} {
          set result $figure_ns
        }
      }
      puts $sink [join [list $port $figure $clock $edge $result] \t]
      puts "check_views: $port $figure $clock $edge model $value block $result"
    }
    close $sink
    judge $name $text
  }

  default {
    error "no step $step"
  }
}
