# Floorplan regions

# Overlap of two boxes in square database units
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0
  }
  return [expr {wide($w) * $h}]
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc macro_insts {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# West band, macro column and east band, split at the column's side halos
proc region_boxes {block master_name halo_dbu} {
  set core [box_of [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set left $cx1
  set right $cx0
  foreach inst [macro_insts $block $master_name] {
    set box [box_of [$inst getBBox]]
    set left [expr {min($left, [lindex $box 0])}]
    set right [expr {max($right, [lindex $box 2])}]
  }
  set left [expr {$left - $halo_dbu}]
  set right [expr {$right + $halo_dbu}]
  return [dict create \
    west [list $cx0 $cy0 $left $cy1] \
    column [list $left $cy0 $right $cy1] \
    east [list $right $cy0 $cx1 $cy1]]
}

# Area left for standard cells once macros and placement blockages are taken out
proc placeable_area {block master_name box} {
  set area [overlap_area $box $box]
  foreach inst [macro_insts $block $master_name] {
    set area [expr {$area - [overlap_area $box [box_of [$inst getBBox]]]}]
  }
  foreach blockage [$block getBlockages] {
    set area [expr {$area - [overlap_area $box [box_of [$blockage getBBox]]]}]
  }
  return $area
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![$master isFiller]}
}

# Standard-cell area whose centre lies in the box
proc placed_cell_area {block box} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set master [$inst getMaster]
      set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Print each region's placeable area and utilization, and return the utilization in percent
proc report_regions {block master_name halo_dbu cell_areas} {
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  puts [format "%-8s %14s %14s %8s" region placeable_um2 cells_um2 util_pct]
  dict for {name box} [region_boxes $block $master_name $halo_dbu] {
    set free [expr {double([placeable_area $block $master_name $box]) / $dbu / $dbu}]
    set used [expr {double([dict get $cell_areas $name]) / $dbu / $dbu}]
    set util [expr {100.0 * $used / $free}]
    puts [format "%-8s %14.0f %14.0f %8.1f" $name $free $used $util]
    dict set result $name $util
  }
  return $result
}
