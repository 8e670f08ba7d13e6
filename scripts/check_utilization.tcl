# Utilization check

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
set def $::env(UTILIZATION_DEF)
puts "Measuring $def"
if {![file exists $def]} {
  puts "FAIL: no layout $def"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set x0 [expr {max($x0, $wx0)}]
  set y0 [expr {max($y0, $wy0)}]
  set x1 [expr {min($x1, $wx1)}]
  set y1 [expr {min($y1, $wy1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

# Area covered by a set of boxes inside a window, each point counted once
proc union_area {boxes window} {
  set clipped {}
  foreach box $boxes {
    set piece [clip $box $window]
    if {[llength $piece]} {
      lappend clipped $piece
    }
  }
  set xs {}
  foreach box $clipped {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + wide($right - $left) * $covered}]
  }
  return $area
}

proc um2 {area} {
  expr {double($area) / $::dbu / $::dbu}
}

# Macros and their hard keep-outs
set core [box_of [$block getCoreArea]]
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_of [$inst getBBox]]
    set inst_halo [$inst getHalo]
    if {$inst_halo ne "NULL" && ![$inst_halo isSoft]} {
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      lappend keepouts [list [expr {$x0 - [$inst_halo xMin]}] [expr {$y0 - [$inst_halo yMin]}] \
        [expr {$x1 + [$inst_halo xMax]}] [expr {$y1 + [$inst_halo yMax]}]]
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    incr soft
    continue
  }
  lappend keepouts [box_of [$blockage getBBox]]
}
puts "Found [llength $macros] macros, [llength $keepouts] hard keep-outs and $soft soft blockages, left in"
if {[llength $macros] == 0} {
  puts "FAIL: the layout has no macros"
  exit 1
}

# Bands west of the macro column, the column with its side keep-outs, and east of it
lassign $core core_x0 core_y0 core_x1 core_y1
set column_x0 [tcl::mathfunc::min {*}[lmap box $macros { lindex $box 0 }]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $macros { lindex $box 2 }]]
set halo_dbu [expr {round($halo * $dbu)}]
set west_x1 [expr {max($core_x0, $column_x0 - $halo_dbu)}]
set east_x0 [expr {min($core_x1, $column_x1 + $halo_dbu)}]
set regions [list \
  west [list $core_x0 $core_y0 $west_x1 $core_y1] \
  column [list $west_x1 $core_y0 $east_x0 $core_y1] \
  east [list $east_x0 $core_y0 $core_x1 $core_y1]]

# Standard-cell area by the region that holds each cell's centre
set cell_area {}
foreach {name box} $regions {
  dict set cell_area $name 0
}
set total_cells 0
set total_area 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [string match "*decap*" [$master getName]]} {
    continue
  }
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
  if {![$inst isPlaced]} {
    incr outside
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set found 0
  foreach {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      set found 1
      break
    }
  }
  if {!$found} {
    incr outside
  }
}
if {$total_cells == 0} {
  puts "FAIL: the layout has no standard cells"
  exit 1
}

# Give only the cell area of a netlist taken before placement
if {[info exists ::env(UTILIZATION_AREA_ONLY)]} {
  puts [format "cell area %.0f um2 in %d standard cells" [um2 $total_area] $total_cells]
  exit 0
}

# Report each region and the whole core
set blocked [concat $macros $keepouts]
puts [format "%-8s %14s %14s %8s" region placeable_um2 cells_um2 util_pct]
set free_total 0
foreach {name box} $regions {
  set free [expr {[union_area [list $box] $core] - [union_area $blocked $box]}]
  set used [dict get $cell_area $name]
  set free_total [expr {$free_total + $free}]
  if {$free <= 0} {
    puts "FAIL: region $name has no placeable area"
    exit 1
  }
  puts [format "%-8s %14.0f %14.0f %8.1f" $name [um2 $free] [um2 $used] [expr {100.0 * $used / $free}]]
}
set whole_free [expr {[union_area [list $core] $core] - [union_area $blocked $core]}]
if {$whole_free != $free_total} {
  puts "FAIL: the regions do not add up to the core"
  exit 1
}
set util [expr {100.0 * $total_area / $whole_free}]
puts [format "%-8s %14.0f %14.0f %8.1f" whole [um2 $whole_free] [um2 $total_area] $util]
puts "$total_cells standard cells, $outside of them unplaced or outside the core"
if {$outside} {
  puts "FAIL: $outside cells are unplaced or outside the core"
  exit 1
}

# Judge the area after scan insertion and before any repair, when it is given
# Timing-driven placement adds buffers, which the utilization target leaves out,
# so the regions above include them and the whole figure below does not.
if {[info exists ::env(UTILIZATION_CELL_AREA_UM2)]} {
  set before_repair $::env(UTILIZATION_CELL_AREA_UM2)
  if {![string is double -strict $before_repair] || $before_repair <= 0} {
    puts "FAIL: unreadable cell area before repair '$before_repair'"
    exit 1
  }
  set util [expr {100.0 * $before_repair / [um2 $whole_free]}]
  puts [format "before repair: %.0f um2 of cells, %.1f%% of the placeable area" $before_repair $util]
}
puts [format "utilization %.1f%%" $util]
puts "Utilization check passed"
