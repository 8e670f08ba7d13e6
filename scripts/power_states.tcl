# Power of a routed layout in each of several states, from activity files of its netlist's simulation
#
# Reads the typical corner's Liberty, the routed DEF and its nominal SPEF, the drivers and loads of the function
# mode's SDC (POWER_SDC holds only those lines, so no clock is defined), and then
# for each state one activity file (net, transitions a second, share of time high) of the netlist's run in
# that state's window, which scripts/power_states.py takes from the run's SAIF file. For each state it writes
#   STATE.groups.tsv     sign-off's groups (sequential, combinational, clock, macro, pad, total) in mW
#   STATE.instances.tsv  each instance: cell, group of its own, unit, internal, switching, leakage, total in W
# and prints the pins annotated from the file. The group of its own puts an instance on the clock network
# when it is reached from a clock port through buffers, inverters, delay cells and clock gates; the unit is
# the first part of its hierarchical name (u_cal ...), or "clock_tree" and "top" for the rest.
#
# Environment: POWER_DEF, POWER_SPEF, POWER_SDC, POWER_STATES (state:file pairs, space separated), POWER_OUT.

source flow/settings.tcl
if {![info exists ::env(POWER_SPEF)]} {
  set ::env(POWER_SPEF) ""
}
foreach name {POWER_DEF POWER_SDC POWER_STATES POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_SPEF)] {
  if {![file isfile $path]} {
    puts "POWER FAIL: $path is missing"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  # An unrouted trial: wires estimated from placement, as the flow's stages estimate them
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Clock network: from each clock port through cells that pass the clock on
proc passes_clock {cell pin} {
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    return 1
  }
  if {[regexp {^sg13g2_s?lgcp} $cell] && $pin eq "CLK"} {
    return 1
  }
  return 0
}
set clock_cells [dict create]
set queue {}
foreach port {clk hclk} {
  lappend queue [get_nets $port]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    # A top-level port is no cell's pin
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![passes_clock $cell [get_property $pin lib_pin_name]]} {
      continue
    }
    dict set clock_cells $name 1
    foreach out [get_pins -of_objects $inst -filter "direction==output"] {
      set out_net [get_nets -quiet -of_objects $out]
      if {$out_net ne ""} {
        lappend queue $out_net
      }
    }
  }
}
puts "POWER clock network cells [dict size $clock_cells]"

proc unit_of {name cell clock_cells} {
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[dict exists $clock_cells $name]} {
    return clock_tree
  }
  return top
}

file mkdir $::env(POWER_OUT)
set group_names {total sequential combinational clock macro pad}
foreach pair $::env(POWER_STATES) {
  set state [lindex [split $pair :] 0]
  set saif [join [lrange [split $pair :] 1 end] :]
  if {![file isfile $saif]} {
    puts "POWER FAIL: $state: $saif is missing"
    exit 1
  }
  # Each net's activity from the block's own level of the file, on every pin of the net. No clock is
  # defined, so the clock pins take the counted activity too, and gated or stopped clocks count
  set activity [dict create]
  set source [open $saif]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 3} {
      dict set activity [lindex $fields 0] [lrange $fields 1 2]
    }
  }
  close $source
  set missing 0
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
      incr missing
      continue
    }
    lassign [dict get $activity $name] density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  puts "POWER $state nets without activity $missing"
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
  }
  set values [sta::design_power [sta::cmd_scene]]
  # Pins that power counts and that no file annotated
  set counted 0
  set left 0
  set origins [dict create]
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr counted
      set origin [lindex [get_property $pin activity] 2]
      dict incr origins $origin
      if {$origin ne "user"} {
        incr left
      }
    }
  }
  puts "POWER $state activity origins $origins"
  puts "POWER $state pins $counted unannotated $left"
  # Sign-off asks for 95% of the pins; this script asks for 99%
  if {$counted == 0 || $left > 0.01 * $counted} {
    puts "POWER FAIL: $state: $left of $counted pins have no activity from the run"
  }
  set table [open $::env(POWER_OUT)/$state.groups.tsv w]
  puts $table "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  set index 0
  foreach group $group_names {
    set row [list $group]
    foreach value [lrange $values $index [expr {$index + 3}]] {
      lappend row [format %.6f [expr {$value * 1000.0}]]
    }
    puts $table [join $row \t]
    incr index 4
  }
  puts $table "pins_counted\t$counted"
  puts $table "pins_unannotated\t$left"
  close $table
  puts "POWER $state total_mw [format %.4f [expr {[lindex $values 3] * 1000.0}]]"

  set table [open $::env(POWER_OUT)/$state.instances.tsv w]
  puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set libcell [$inst liberty_cell]
    if {$libcell eq "NULL"} {
      continue
    }
    if {[string match RM_* $cell]} {
      set group macro
    } elseif {[dict exists $clock_cells $name]} {
      set group clock
    } elseif {[regexp {^sg13g2_(s?df|dl[lh]|dfr)} $cell]} {
      set group sequential
    } else {
      set group combinational
    }
    puts $table [join [list $name $cell $group [unit_of $name $cell $clock_cells] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
puts "POWER FINISHED"
