# ECO 2: unfocused frame flag from spare cells, in metal and vias alone

source flow/common.tcl
source $build_dir/plan.tcl
set start_dir $::env(ECO2_START)
puts "Reading the grade layout $start_dir/$top.odb"
read_db $start_dir/$top.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build_dir/reports
set touched {}
set used {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "ECO 2: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "ECO 2: no instance $name"
  }
  return $inst
}

# A spare of an island, which must still be unused
proc spare {island kind} {
  set inst [eco_inst ${island}_$kind]
  if {[lsearch -exact $::used [$inst getName]] >= 0} {
    error "ECO 2: [$inst getName] is used twice"
  }
  lappend ::used [$inst getName]
  $inst setDoNotTouch 0
  return $inst
}

# Move a pin to a net, and note both nets for routing
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "ECO 2: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] != "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  if {[$::block findNet $net_name] == "NULL"} {
    odb::dbNet_create $::block $net_name
  }
  $iterm connect [eco_net $net_name]
  lappend ::touched $net_name
}

proc eco_pins {inst pins} {
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "ECO 2: [$inst getName]/$pin has no net"
  }
  return [$net getName]
}

# Setup slack through each tapped net, from placement estimates, before and after the change
lassign $eco2_zone zone_6 zone_5
set taps [list $eco2_start $zone_6 $zone_5 {*}$eco2_strobe $eco2_write_data_3 $eco2_read_data_3 {*}$eco2_read_decode]
proc tap_slacks {taps} {
  estimate_parasitics -placement
  set result {}
  foreach name $taps {
    set path [find_timing_paths -through [get_nets $name] -path_delay max -sort_by_slack]
    dict set result $name [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  return $result
}
set slack_before [tap_slacks $taps]

# Set: zone bits 6 and 5 with the frame start, driven to the flag's island by the set island's buffer
set island $eco2_island_set
set set_net [expr {$eco2_buffer_set ? "eco2_set_n_near" : "eco2_set_n"}]
eco_pins [spare $island o21ai] [list A1 $zone_6 A2 $zone_5 B1 $eco2_start Y $set_net]
if {$eco2_buffer_set} {
  eco_pins [spare $island buf4] [list A eco2_set_n_near X eco2_set_n]
}

# Flag: the clear from the write strobe and data bit 3, the hold term and the next state into the spare flop
# The a21oi keeps B1 on its tie, which makes it a NAND2.
set island $eco2_island_flag
set flop [spare $island flop]
set flag [output_net $flop Q]
if {[llength $eco2_strobe] == 2} {
  # Two strobe terms take the second NAND2 and an inverter, and the hold term the o21ai, whose A2 stays on its
  # low tie so that it is a NAND2
  eco_pins [spare $island nand2_1] [list A [lindex $eco2_strobe 0] B [lindex $eco2_strobe 1] Y eco2_strobe_n]
  eco_pins [spare $island inv_0] [list A eco2_strobe_n Y eco2_strobe]
  eco_pins [spare $island nand2_0] [list A eco2_strobe B $eco2_write_data_3 Y eco2_clear_n]
  set hold [spare $island o21ai]
  set tie [[[$hold findITerm A2] getNet] getName]
  if {![string match *tielo* $tie]} {
    error "ECO 2: [$hold getName]/A2 is on $tie, not on a low tie"
  }
  eco_pins $hold [list A1 $flag B1 eco2_clear_n Y eco2_hold_n]
} else {
  eco_pins [spare $island nand2_0] [list A $eco2_strobe B $eco2_write_data_3 Y eco2_clear_n]
  eco_pins [spare $island nand2_1] [list A $flag B eco2_clear_n Y eco2_hold_n]
}
eco_pins [spare $island a21oi] [list A1 eco2_set_n A2 eco2_hold_n Y eco2_next_state]
eco_connect $flop D eco2_next_state
set flag_far $flag
if {$eco2_buffer_flag} {
  set flag_far eco2_flag
  eco_pins [spare $island buf4] [list A $flag X eco2_flag]
}
puts "ECO 2: the flag is $flop ([$flop getName]), output net $flag"

# Read: the STATUS read decode selects the flag into bit 3 of the read word
set island $eco2_island_read
switch [llength $eco2_read_decode] {
  1 {
    set select [lindex $eco2_read_decode 0]
  }
  2 {
    eco_pins [spare $island nand2_0] [list A [lindex $eco2_read_decode 0] B [lindex $eco2_read_decode 1] Y eco2_read_select_n]
    eco_pins [spare $island inv_0] [list A eco2_read_select_n Y eco2_read_select]
    set select eco2_read_select
  }
  3 {
    eco_pins [spare $island nand2_0] [list A [lindex $eco2_read_decode 0] B [lindex $eco2_read_decode 1] Y eco2_read_pair_n]
    eco_pins [spare $island inv_0] [list A eco2_read_pair_n Y eco2_read_pair]
    eco_pins [spare $island nand2_1] [list A eco2_read_pair B [lindex $eco2_read_decode 2] Y eco2_read_select_n]
    eco_pins [spare $island inv_1] [list A eco2_read_select_n Y eco2_read_select]
    set select eco2_read_select
  }
}
eco_pins [spare $island mux2] [list A0 $eco2_read_data_3 A1 $flag_far S $select X eco2_read_word_3]
eco_connect [eco_inst $eco2_read_flop] D eco2_read_word_3

# Keep the used spares and the tie nets out of repair, as before the change
foreach name $used {
  [eco_inst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set touched [lsort -unique $touched]
puts "ECO 2: [llength $used] spare cells used, [llength $touched] nets with new or moved pins"
foreach name [lsort $used] {
  puts "ECO 2: uses $name ([[[eco_inst $name] getMaster] getName])"
}

# Time each tap with its stub before routing, and stop if one would fail
set slack_after [tap_slacks $taps]
set short 0
puts [format "%-28s %10s %10s" "tapped net" "before_ns" "after_ns"]
foreach name $taps {
  set after [dict get $slack_after $name]
  puts [format "%-28s %10s %10s" $name [dict get $slack_before $name] $after]
  if {$after eq "none" || $after < $eco2_tap_least_slack} {
    incr short
  }
}
foreach name {eco2_next_state eco2_read_word_3} {
  report_checks -path_delay max -through [get_nets $name] -format full_clock_expanded -digits 3
  report_checks -path_delay min -through [get_nets $name] -format full_clock_expanded -digits 3
  set path [find_timing_paths -through [get_nets $name] -path_delay min]
  puts [format "ECO 2: hold slack into %s %.3f ns" $name [get_property $path slack]]
  if {[get_property $path slack] < 0} {
    incr short
  }
}
if {$short} {
  error "ECO 2: $short tapped nets below $eco2_tap_least_slack ns with their stubs, or new register inputs that miss hold"
}

# Route the nets whose pins changed, on top of the grade's wiring; no cell moves and no fill changes
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $touched {
  set wire [[eco_net $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco2_route_drc.rpt {*}[route_options]

# No diode can be added, so an antenna violation stops the change
set antenna_violations [check_antennas -report_file $build_dir/reports/eco2_antenna.rpt]
puts "Antenna violations after routing: $antenna_violations"
if {$antenna_violations > 0} {
  error "ECO 2: $antenna_violations antenna violations, which a metal-only change must meet by its routing"
}
global_connect
check_placement -verbose
check_routes $build_dir/reports/eco2_check.rpt

# Name the nets that were routed and the spares that were used
set sink [open $build_dir/reports/eco2_nets.txt w]
puts $sink [join $touched \n]
close $sink
set sink [open $build_dir/reports/eco2_spares.txt w]
puts $sink [join [lsort $used] \n]
close $sink

extract_parasitics -ext_model_file $extraction_rules
report_stage eco2
save_stage eco
