# Clock insertion delay check

source flow/settings.tcl
set def $::env(LATENCY_DEF)
set spef $::env(LATENCY_SPEF)
set limit $::env(LATENCY_LIMIT)
puts "Checking $def with $spef against $limit ns at the slow corner"
foreach file [list $def $spef] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}

# Layout, slow views, functional constraints and parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def
read_sdc $func_sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Every driver on a clock network must carry parasitics from the file, or the delays would be too small
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_drivers 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set on_clock [expr {$name in $clock_ports}]
  } else {
    set pin [get_pins -quiet $name]
    set on_clock [expr {[llength $pin] && [llength [get_property $pin clocks]]}]
  }
  if {$on_clock} {
    incr bare_clock_drivers
    if {$bare_clock_drivers <= 10} {
      puts "FAIL: clock driver $name has no parasitics in $spef"
    }
  }
}
if {$bare_clock_drivers} {
  puts "FAIL: $bare_clock_drivers clock drivers have no parasitics"
  exit 1
}

# Rising arrival at every register and SRAM clock pin of each clock, worst first
set failures 0
foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAIL: the constraints define no clock $clock"
    incr failures
    continue
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"] -filter "is_register_clock == 1"] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_full_name $pin_clock] eq $clock} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set arrivals {}
  set unclocked 0
  foreach pin [dict values $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      incr unclocked
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL: no clock pin of $clock was measured"
    incr failures
    continue
  }
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] worst worst_pin
  lassign [lindex $arrivals end] least least_pin
  puts [format "%-4s %6d pins: worst %.3f ns at %s, mean %.3f ns, least %.3f ns at %s" $clock [llength $arrivals] \
    $worst $worst_pin [expr {$total / [llength $arrivals]}] $least $least_pin]
  if {$unclocked} {
    puts "FAIL: $unclocked clock pins of $clock have no arrival"
    incr failures
  }
  if {$worst > $limit} {
    puts [format "FAIL: %s reaches %s %.3f ns after its port, above %s ns" $clock $worst_pin $worst $limit]
    incr failures
  }

  # Each SRAM clock pin's lead on the registers' mean arrival, where a window for it is given
  if {$clock eq "clk" && [info exists ::env(LATENCY_SRAM_LEAD)] && $::env(LATENCY_SRAM_LEAD) ne ""} {
    lassign $::env(LATENCY_SRAM_LEAD) least_lead most_lead
    set sram_pins {}
    set register_total 0.0
    set registers 0
    foreach entry $arrivals {
      lassign $entry arrival name
      if {[get_property [get_pins $name] lib_pin_name] eq $sram_clock_pin && [string match *u_macro* $name]} {
        lappend sram_pins $entry
      } else {
        set register_total [expr {$register_total + $arrival}]
        incr registers
      }
    }
    if {[llength $sram_pins] != 12 || $registers == 0} {
      puts "FAIL: [llength $sram_pins] SRAM clock pins and $registers register clock pins of clk were measured"
      incr failures
    } else {
      set mean [expr {$register_total / $registers}]
      foreach entry [lsort -index 1 $sram_pins] {
        lassign $entry arrival name
        set lead [expr {$mean - $arrival}]
        set verdict [expr {$lead < $least_lead || $lead > $most_lead ? "FAIL" : "ok"}]
        puts [format "%s: SRAM clock %s arrives %.3f ns, a lead of %.3f ns on the registers' mean %.3f ns (window %s to %s)" \
          $verdict $name $arrival $lead $mean $least_lead $most_lead]
        if {$verdict eq "FAIL"} {
          incr failures
        }
      }
    }
  }
}

if {$failures} {
  puts "Clock latency check: $failures failures"
  exit 1
}
puts "Clock latency check passed"
