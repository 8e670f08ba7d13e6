# Floorplan

source flow/common.tcl
source flow/regions.tcl

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $netlist
link_design $top
read_sdc $func_sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and instance path
set macros {}
foreach inst [macro_insts $block $macro_master] {
  dict set macros [$inst getName] $inst
}
foreach {part row column orient path} $macro_slots {
  if {![dict exists $macros $path]} {
    error "no $macro_master at $path"
  }
}
if {[dict size $macros] != [llength $macro_slots] / 5} {
  error "found [dict size $macros] instances of $macro_master, expected [expr {[llength $macro_slots] / 5}]"
}
set macro_master_obj [$db findMaster $macro_master]
set macro_w [expr {double([$macro_master_obj getWidth]) / $dbu}]
set macro_h [expr {double([$macro_master_obj getHeight]) / $dbu}]

# Sum the standard-cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set master [$db findMaster [dict get $scan_map $name]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count the flops of each unit, by the first level of their names
set unit_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    dict incr unit_flops [lindex [split [$inst getName] .] 0]
  }
}
dict for {unit count} $unit_flops {
  puts [format "Flops in %-16s %6d" $unit $count]
}

# Size the macro column
foreach lib [$db getLibs] {
  if {[set site_obj [$lib findSite $site]] ne "NULL"} {
    set row_height [expr {double([$site_obj getHeight]) / $dbu}]
    set site_width [expr {double([$site_obj getWidth]) / $dbu}]
  }
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
set column_w [expr {2 * $macro_w + $column_gap}]
set south_h [expr {4 * $macro_h + 2 * $corridor + $back_gap}]
set north_h [expr {2 * $macro_h + $corridor}]

# Take the frozen outline and check that the macro column fits it
set core_w [expr {$die_width - 2 * $core_margin_x}]
set core_h [expr {$die_height - 2 * $core_margin_y}]
set least_h [expr {$south_h + $north_h + 2 * $halo + $least_middle_gap}]
if {$core_h < $least_h} {
  error [format "core height %.2f um is below the macro column's %.2f um" $core_h $least_h]
}
foreach {size grid} [list $core_h $row_height $core_w $site_width] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    error "core size $size um is off the $grid um grid"
  }
}
puts [format "Cell area after scan swap %.0f um2" $cell_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]] \
  -site $site

# Tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset [expr {$topmetal_track_pitch / 2}] -x_pitch $topmetal_track_pitch -y_offset [expr {$topmetal_track_pitch / 2}] -y_pitch $topmetal_track_pitch
set_routing_layers -signal $signal_layers

# Place the column just east of the centre, the corner turn flush south and the calibration block flush north
set x0 $core_margin_x
set y0 $core_margin_y
set y1 [expr {$core_margin_y + $core_h}]
set column_x [expr {$x0 + [snap_up [expr {$west_share * ($core_w - $column_w)}] $site_width]}]
set row_y [dict create \
  south,0 $y0 \
  south,1 [expr {$y0 + [snap_up [expr {$macro_h + $corridor}] $row_height]}]]
dict set row_y south,2 [expr {[dict get $row_y south,1] + [snap_up [expr {$macro_h + $back_gap}] $row_height]}]
dict set row_y south,3 [expr {[dict get $row_y south,2] + [snap_up [expr {$macro_h + $corridor}] $row_height]}]
dict set row_y north,1 [expr {$y1 - $macro_h}]
dict set row_y north,0 [expr {$y1 - [snap_up [expr {$macro_h + $corridor}] $row_height] - $macro_h}]
foreach {part row column orient path} $macro_slots {
  set x [expr {$column_x + $column * [snap_up [expr {$macro_w + $column_gap}] $site_width]}]
  set y [dict get $row_y $part,$row]
  puts [format "Placing %-36s %s at %9.3f %9.3f" $path $orient $x $y]
  place_macro -macro_name $path -location [list $x $y] -orientation $orient
}

# Remove rows under the macros, beside them and those touching their pin edges, whose rails would short to the macro
cut_rows -halo_width_x $halo -halo_width_y $row_gap

# Keep cells off the macros' sides that have no pins, measured from where the macros landed
proc keep_out {block x0 y0 x1 y1} {
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
set halo_dbu [expr {round($halo * $dbu)}]
set rows {}
foreach {part row column orient path} $macro_slots {
  dict lappend rows $part,$row [box_of [[dict get $macros $path] getBBox]]
}
dict for {key boxes} $rows {
  lassign [lsort -integer -index 0 $boxes] west_box east_box
  lassign $west_box wx0 wy0 wx1 wy1
  lassign $east_box ex0 ey0 ex1 ey1
  keep_out $block [expr {$wx0 - $halo_dbu}] $wy0 $wx0 $wy1
  keep_out $block $wx1 $wy0 $ex0 $wy1
  keep_out $block $ex1 $ey0 [expr {$ex1 + $halo_dbu}] $ey1
}
set column_x1_dbu [lindex [lindex [lsort -integer -index 2 [dict get $rows south,0]] end] 2]
set column_x0_dbu [lindex [lindex [lsort -integer -index 0 [dict get $rows south,0]] 0] 0]
set left [expr {$column_x0_dbu - $halo_dbu}]
set right [expr {$column_x1_dbu + $halo_dbu}]
set back_y0 [lindex [lindex [dict get $rows south,1] 0] 3]
set back_y1 [lindex [lindex [dict get $rows south,2] 0] 1]
keep_out $block $left $back_y0 $right $back_y1
set south_top [lindex [lindex [dict get $rows south,3] 0] 3]
keep_out $block $left $south_top $right [expr {$south_top + $halo_dbu}]
set north_bottom [lindex [lindex [dict get $rows north,0] 0] 1]
keep_out $block $left [expr {$north_bottom - $halo_dbu}] $right $north_bottom

# Pins by edge
proc bus_terms {block base} {
  set terms {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [regexp "^[string map {\[ \\\[ \] \\\]} $base]\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend terms [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  if {![llength $terms]} {
    error "no port $base"
  }
  lmap term [lsort -integer -index 0 $terms] { lindex $term 1 }
}
set die_mid_y [expr {$die_height / 2}]
foreach {edge part bases} $pin_groups {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_terms $block $base]
  }
  set count [llength $names]
  switch $edge {
    west - east {
      set pitch $pin_pitch_horizontal
      set start [expr {[snap_up [expr {$die_mid_y - $pitch * ($count - 1) / 2}] $track_pitch_y]}]
      set x [expr {$edge eq "west" ? 0.5 : $die_width - 0.5}]
    }
    north {
      set pitch [expr {floor(($column_x - $halo - $x0 - 40.0) / ($count - 1) / $track_pitch_x) * $track_pitch_x}]
      set start [snap_up [expr {$x0 + 20.0}] $track_pitch_x]
      set y [expr {$die_height - 0.5}]
    }
    south {
      set pitch $pin_pitch_vertical
      set start [snap_up [expr {$column_x - $halo - 20.0 - $pitch * ($count - 1)}] $track_pitch_x]
      set y 0.5
    }
  }
  puts "Placing $count pins on the $edge edge at a pitch of $pitch um"
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    if {$edge eq "west" || $edge eq "east"} {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $along] -pin_size {1.0 0.3} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along $y] -pin_size {0.3 1.0} -force_to_die_boundary
    }
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place"
  }
}

# Report the room for cells in each region and the utilization of the whole core
set total_free 0.0
puts [format "%-8s %14s" region placeable_um2]
dict for {name box} [region_boxes $block $macro_master $halo_dbu] {
  set free [expr {double([placeable_area $block $macro_master $box]) / $dbu / $dbu}]
  puts [format "%-8s %14.0f" $name $free]
  set total_free [expr {$total_free + $free}]
}
puts [format "Whole core: %.0f um2 of cells over %.0f um2 placeable, %.1f%%" $cell_area $total_free [expr {100.0 * $cell_area / $total_free}]]

save_stage floorplan
