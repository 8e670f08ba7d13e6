# ECO 1: calibration saturation flag on the released layout

source flow/common.tcl
source $build_dir/plan.tcl
set start_dir $::env(ECO1_START)
puts "Reading the released layout $start_dir/$top.odb"
read_db $start_dir/$top.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

file mkdir $build_dir/reports
set flag u_ahb.u_registers.status_calibration_saturation
set touched {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "ECO 1: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "ECO 1: no instance $name"
  }
  return $inst
}

# Connect a pin to a net, and note the net for routing
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  lappend ::touched $net_name
}

proc eco_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_new_net {name} {
  odb::dbNet_create $::block $name
  return $name
}

# Saturation of I or Q from the rounding stage's own flags
# A flag given inverted enters a NAND input, one given true the inverted input of a NAND2B or an OR.
proc saturation_of {channel} {
  lassign [set ::eco1_saturation_pos_$channel] pos_net pos_sense
  lassign [set ::eco1_saturation_neg_$channel] neg_net neg_sense
  set out [eco_new_net eco1_saturating_$channel]
  switch "$pos_sense $neg_sense" {
    "inverted inverted" { eco_cell sg13g2_nand2_1 eco1_saturation_$channel [list A $pos_net B $neg_net Y $out] }
    "inverted true" { eco_cell sg13g2_nand2b_1 eco1_saturation_$channel [list A_N $neg_net B $pos_net Y $out] }
    "true inverted" { eco_cell sg13g2_nand2b_1 eco1_saturation_$channel [list A_N $pos_net B $neg_net Y $out] }
    "true true" { eco_cell sg13g2_or2_1 eco1_saturation_$channel [list A $pos_net B $neg_net X $out] }
  }
  return $out
}

# Add the register and its set, clear and read logic
set new_cells {}
eco_new_net $flag
set saturation_i [saturation_of i]
set saturation_q [saturation_of q]
eco_cell sg13g2_o21ai_1 eco1_set [list A1 $saturation_i A2 $saturation_q B1 $eco1_stage_enable Y [eco_new_net eco1_set_n]]
set clear_cell [lindex {{} sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nand4_1} [llength $eco1_clear_strobe]]
set clear_pins {}
foreach pin {A B C D} net [concat $eco1_clear_strobe [list $eco1_write_data_2]] {
  if {$net != {}} {
    lappend clear_pins $pin $net
  }
}
eco_cell $clear_cell eco1_clear [concat $clear_pins [list Y [eco_new_net eco1_clear_n]]]
eco_cell sg13g2_nand2_1 eco1_hold [list A $flag B eco1_clear_n Y [eco_new_net eco1_hold_n]]
eco_cell sg13g2_nand2_1 eco1_next [list A eco1_set_n B eco1_hold_n Y [eco_new_net eco1_next_state]]

# A scan enable taken from the port gets a buffer of its own beside the port's
if {[$block findBTerm $eco1_scan_enable] != "NULL"} {
  eco_cell sg13g2_buf_1 eco1_scan_enable_buffer [list A $eco1_scan_enable X [eco_new_net eco1_scan_enable_copy]]
  set eco1_scan_enable eco1_scan_enable_copy
}
set after [eco_inst $eco1_scan_after]
set before [eco_inst $eco1_scan_before]
set scan_in [[[$after findITerm Q] getNet] getName]
set register [eco_cell sg13g2_sdfrbpq_1 "$flag\$_DFFE_PP0P_" [list D eco1_next_state CLK $eco1_clock RESET_B $eco1_reset \
  SCD $scan_in SCE $eco1_scan_enable Q $flag]]
eco_connect $before SCD $flag

lassign $eco1_read_decode decode_a decode_b decode_c
eco_cell sg13g2_nand4_1 eco1_read [list A $flag B $decode_a C $decode_b D $decode_c Y [eco_new_net eco1_read_n]]
eco_cell sg13g2_nand2b_1 eco1_read_merge [list A_N $eco1_read_data_2 B eco1_read_n Y [eco_new_net eco1_read_word_2]]
eco_connect [eco_inst $eco1_read_flop] D eco1_read_word_2

# Hand a chain's last flop to the head of the shortest chain, where the plan asks for it
if {[llength $eco1_scan_move]} {
  lassign $eco1_scan_move moved last head output_path
  set moved [eco_inst $moved]
  set last [eco_inst $last]
  set head [eco_inst $head]
  set head_in [[[$head findITerm SCD] getNet] getName]
  eco_connect [eco_inst $output_path] A [[[$last findITerm Q] getNet] getName]
  eco_connect $moved SCD $head_in
  eco_connect $head SCD [[[$moved findITerm Q] getNet] getName]
}
set touched [lsort -unique $touched]
puts "ECO 1: [llength $new_cells] new cells, [llength $touched] nets with new or moved pins"

# Place the set logic and the register at the rounding stage, the clear at the STATUS write strobe
# and the read term at the read data register, so that only the clear, the register's output and
# the scan links cross the block
proc inst_center {name} {
  set box [[eco_inst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_center {net_name} {
  foreach iterm [[eco_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [[$iterm getInst] getName]]
    }
  }
  error "ECO 1: net $net_name has no driver"
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set rounding [mean_point [lmap name [list [lindex $eco1_saturation_pos_i 0] [lindex $eco1_saturation_neg_i 0] \
  [lindex $eco1_saturation_pos_q 0] [lindex $eco1_saturation_neg_q 0]] {driver_center $name}]]
set targets [dict create]
dict set targets eco1_saturation_i [mean_point [list [driver_center [lindex $eco1_saturation_pos_i 0]] [driver_center [lindex $eco1_saturation_neg_i 0]]]]
dict set targets eco1_saturation_q [mean_point [list [driver_center [lindex $eco1_saturation_pos_q 0]] [driver_center [lindex $eco1_saturation_neg_q 0]]]]
foreach name {eco1_set eco1_hold eco1_next} {
  dict set targets $name $rounding
}
dict set targets "$flag\$_DFFE_PP0P_" $rounding
dict set targets eco1_clear [mean_point [lmap name $eco1_clear_strobe {driver_center $name}]]
dict set targets eco1_read [inst_center $eco1_read_flop]
dict set targets eco1_read_merge [inst_center $eco1_read_flop]
if {[$block findInst eco1_scan_enable_buffer] != "NULL"} {
  set port_net [[[eco_inst eco1_scan_enable_buffer] findITerm A] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] != [eco_inst eco1_scan_enable_buffer]} {
      dict set targets eco1_scan_enable_buffer [inst_center [[$iterm getInst] getName]]
    }
  }
}

# Take the fill cells out of the nearest run of fill wide enough for the cell, and put the cell there
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_in_fill {inst target} {
  global block site_width
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set reach 20000} {$best == {} && $reach <= 320000} {set reach [expr {$reach * 2}]} {
    set runs [dict create]
    foreach fill [$block getInsts] {
      if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} {
        continue
      }
      lassign [$fill getLocation] x y
      if {abs($x - $tx) > $reach || abs($y - $ty) > $reach} {
        continue
      }
      dict lappend runs $y [list $x [expr {$x + [[$fill getMaster] getWidth]}] $fill]
    }
    dict for {y fills} $runs {
      set fills [lsort -integer -index 0 $fills]
      set start {}
      set end {}
      foreach fill $fills {
        lassign $fill x0 x1
        if {$start != {} && $x0 == $end} {
          set end $x1
        } else {
          set start $x0
          set end $x1
        }
        if {$end - $start >= $width} {
          set x [expr {min(max($tx - $width / 2, $start), $end - $width)}]
          set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
          set distance [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
          if {$best == {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
      }
    }
  }
  if {$best == {}} {
    error "ECO 1: no free run of fill for [$inst getName]"
  }
  lassign $best distance x y
  set removed 0
  foreach fill [$block getInsts] {
    if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} {
      continue
    }
    lassign [$fill getLocation] fx fy
    if {$fy == $y && $fx < $x + $width && $fx + [[$fill getMaster] getWidth] > $x} {
      set orient [$fill getOrient]
      odb::dbInst_destroy $fill
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO 1: %s at (%.2f, %.2f), %.1f um from its target, %d fill cells out" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] $removed]
}

foreach inst $new_cells {
  place_in_fill $inst [dict get $targets [$inst getName]]
}
global_connect
check_placement -verbose

# Route the nets whose pins changed, on top of the released wiring
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $touched {
  set net [eco_net $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco1_route_drc.rpt {*}[route_options]

# Repair antennas on the new wires, with diodes in the fill
set antenna_violations [check_antennas -report_file $build_dir/reports/eco1_antenna.rpt]
puts "Antenna violations after routing: $antenna_violations"

# Fill the rest of the freed sites and check cells and wires
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routes $build_dir/reports/eco1_check.rpt

# Name the nets that were routed
set sink [open $build_dir/reports/eco1_nets.txt w]
puts $sink [join $touched \n]
close $sink

extract_parasitics -ext_model_file $extraction_rules
report_stage eco1
save_stage eco
