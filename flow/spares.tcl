# Spare cell islands

source flow/common.tcl
source flow/regions.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]

# Rows by height, each with its segments
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 4] - [lindex $row_ys 0]}]

# Shapes that an island must not cover: macros with their halo, blockages and the grid's via stacks below Metal5
set obstacles {}
foreach inst [macro_insts $block $macro_master] {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend obstacles [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_of [$blockage getBBox]]
}
set keepouts $obstacles
set stack_layers {Metal2 Metal3 Metal4}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set box [$wire getBox]
        set layer [[$wire getBlockVia] getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] in $stack_layers} {
        lappend obstacles [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
puts "Island obstacles: [llength $obstacles] shapes"

# Island footprint: two rows of abutted cells
set island_rows {}
set island_width 0
foreach part $spare_island_rows {
  set width 0
  foreach {kind master_name} $part {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for the spare $kind"
    }
    incr width [$master getWidth]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $row_height}]
puts [format "Island: %d cells, %.2f x %.2f um" [expr {[llength [concat {*}$spare_island_rows]] / 2}] \
  [expr {$island_width / double($dbu)}] [expr {$island_height / double($dbu)}]]

# A row segment that holds the span
proc row_segment {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment sx0 sx1 orient site
    if {$sx0 <= $x0 && $x1 <= $sx1} {
      return $segment
    }
  }
  return ""
}

proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[overlap_area $box $other] > 0} {
      return 1
    }
  }
  return 0
}

# Bands of rows that cross a region over at least half its width outside the keep-outs
proc free_length {x0 x1 y0 y1 keepouts} {
  set cuts {}
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky1 > $y0 && $ky0 < $y1 && $kx1 > $x0 && $kx0 < $x1} {
      lappend cuts [list [expr {max($kx0, $x0)}] [expr {min($kx1, $x1)}]]
    }
  }
  set free [expr {$x1 - $x0}]
  set reach $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set c0 [expr {max($c0, $reach)}]
    if {$c1 > $c0} {
      set free [expr {$free - ($c1 - $c0)}]
      set reach $c1
    }
  }
  return $free
}

proc region_bands {rows row_ys box keepouts} {
  lassign $box bx0 by0 bx1 by1
  set bands {}
  set current {}
  foreach y $row_ys {
    set covered 0
    set row_x0 $bx1
    set row_x1 $bx0
    foreach segment [dict get $rows $y] {
      lassign $segment sx0 sx1 orient site top
      set x0 [expr {max($sx0, $bx0)}]
      set x1 [expr {min($sx1, $bx1)}]
      if {$x1 > $x0} {
        incr covered [free_length $x0 $x1 $y $top $keepouts]
        set row_x0 [expr {min($row_x0, $x0)}]
        set row_x1 [expr {max($row_x1, $x1)}]
      }
    }
    set inside [expr {$y >= $by0 && $top <= $by1 && 2 * $covered >= $bx1 - $bx0}]
    if {$inside && $current ne "" && [lindex $current 3] == $y} {
      lset current 0 [expr {max([lindex $current 0], $row_x0)}]
      lset current 2 [expr {min([lindex $current 2], $row_x1)}]
      lset current 3 $top
    } elseif {$inside} {
      if {$current ne ""} {
        lappend bands $current
      }
      set current [list $row_x0 $y $row_x1 $top]
    } elseif {$current ne ""} {
      lappend bands $current
      set current {}
    }
  }
  if {$current ne ""} {
    lappend bands $current
  }
  return $bands
}

# Find the island place nearest a point: both rows must hold it, clear of obstacles and other islands
proc island_place {rows row_ys row_height width height band cx cy obstacles islands reach} {
  lassign $band bx0 by0 bx1 by1
  set best ""
  foreach y $row_ys {
    if {$y < $by0 || $y + $height > $by1 || abs($y + $height / 2 - $cy) > $reach} {
      continue
    }
    foreach segment [dict get $rows $y] {
      lassign $segment sx0 sx1 orient site
      set lowest [expr {max($sx0, $bx0)}]
      set highest [expr {min($sx1, $bx1) - $width}]
      if {$highest < $lowest} {
        continue
      }
      set start [expr {$cx - $width / 2}]
      for {set step 0} {$step <= $reach} {incr step $site} {
        foreach x [list [expr {$start - $step}] [expr {$start + $step}]] {
          set x [expr {$sx0 + (($x - $sx0) / $site) * $site}]
          if {$x < $lowest || $x > $highest} {
            continue
          }
          if {[row_segment $rows [expr {$y + $row_height}] $x [expr {$x + $width}]] eq ""} {
            continue
          }
          set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          if {[overlaps_any $box $obstacles] || [overlaps_any $box $islands]} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
          break
        }
      }
    }
  }
  return $best
}

# Domain nets: the clk tree's root and the reset net that feeds the most reset pins from a logic cell (a flop
# without reset has its pin on a tie cell), and hclk with hresetn
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}
set clock_nets [dict create clk [port_net $block clk] hclk [port_net $block hclk]]
set reset_loads {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  dict incr reset_loads [[$reset getNet] getName]
}
set clk_reset ""
foreach {name loads} [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set clk_reset $name
    set driver_name [[$driver getInst] getName]
    break
  }
}
if {$clk_reset eq ""} {
  error "no reset net driven by a logic cell"
}
puts "clk domain: reset net $clk_reset from $driver_name ([dict get $reset_loads $clk_reset] reset pins)"
set reset_nets [dict create clk [$block findNet $clk_reset] hclk [port_net $block hresetn]]
set scan_enable_net [port_net $block $scan_enable]

# The bus zone: the strip of rows below the AHB pins, where the slave (hclk) and the bridge and register access (clk)
# meet. It has its own pitch, and its islands alternate between the two domains like the squares of a chessboard.
set bus_box ""
foreach bterm [$block getBTerms] {
  if {[regexp {^h} [$bterm getName]]} {
    set pin [box_of [$bterm getBBox]]
    if {$bus_box eq ""} {
      set bus_box $pin
    } else {
      set bus_box [list [expr {min([lindex $bus_box 0], [lindex $pin 0])}] [expr {min([lindex $bus_box 1], [lindex $pin 1])}] \
        [expr {max([lindex $bus_box 2], [lindex $pin 2])}] [expr {max([lindex $bus_box 3], [lindex $pin 3])}]]
    }
  }
}
set bus_cut [expr {[lindex $bus_box 1] - round($spare_bus_depth * $dbu)}]
set bus_centre [expr {([lindex $bus_box 0] + [lindex $bus_box 2]) / 2}]

# Build one island: cells in two rows, inputs tied through its own tie cells, the flop clocked, reset and enabled
proc build_island {block db name x y row_height island_rows rows domain clock_nets reset_nets scan_enable_net} {
  set made {}
  set inputs {}
  foreach part $island_rows level {0 1} {
    set row_y [expr {$y + $level * $row_height}]
    set orient [lindex [row_segment $rows $row_y $x [expr {$x + 1}]] 2]
    set cell_x $x
    foreach {kind master_name} $part {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend made $inst
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm $pin]
        switch -- $pin {
          CLK { $iterm connect [dict get $clock_nets $domain] }
          RESET_B { $iterm connect [dict get $reset_nets $domain] }
          SCE { $iterm connect $scan_enable_net }
          SCD { }
          default { lappend inputs $iterm }
        }
      }
    }
  }

  # Tie the inputs, eight to a tie cell
  set ties {}
  foreach inst $made {
    set master_name [[$inst getMaster] getName]
    if {[regexp {tie(lo|hi)} $master_name]} {
      lappend ties $inst
    }
  }
  set slots {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend slots $net
  }
  set k 0
  foreach iterm $inputs {
    set net [lindex $slots [expr {$k / 8}]]
    if {$net eq ""} {
      error "$name has more than [expr {8 * [llength $slots]}] inputs to tie"
    }
    $iterm connect $net
    incr k
  }
  return $made
}

# Place the islands region by region, on a grid of the region's pitch over each band of rows
set islands {}
set table {}
set number 0
dict for {region box} [region_boxes $block $macro_master $halo_dbu] {
  set pitch [expr {round([dict get $spare_pitch $region] * $dbu)}]
  set bands [region_bands $rows $row_ys $box $keepouts]

  # Cut the region's bands at the bus zone, if the region holds the AHB pins
  set tiles {}
  set holds_bus [expr {$bus_centre >= [lindex $box 0] && $bus_centre < [lindex $box 2]}]
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$holds_bus && $by1 > $bus_cut} {
      set cut [lindex $row_ys [lsearch -integer -sorted -bisect $row_ys $bus_cut]]
      if {$cut > $by0} {
        lappend tiles [list [list $bx0 $by0 $bx1 $cut] $pitch plain]
      }
      lappend tiles [list [list $bx0 [expr {max($cut, $by0)}] $bx1 $by1] [expr {round($spare_bus_pitch * $dbu)}] bus]
    } else {
      lappend tiles [list $band $pitch plain]
    }
  }

  set placed 0
  foreach tile $tiles {
    lassign $tile band tile_pitch zone
    lassign $band bx0 by0 bx1 by1
    set width [expr {$bx1 - $bx0}]
    set height [expr {$by1 - $by0}]
    if {$height < $island_height || $width < $island_width} {
      continue
    }
    set band_obstacles {}
    foreach obstacle $obstacles {
      if {[overlap_area $obstacle $band] > 0} {
        lappend band_obstacles $obstacle
      }
    }
    set columns [expr {int(ceil(double($width) / $tile_pitch))}]
    set lines [expr {max(1, int(ceil(double($height) / $tile_pitch)))}]
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set cx [expr {$bx0 + round(($i + 0.5) * $width / $columns)}]
        set cy [expr {$by0 + round(($j + 0.5) * $height / $lines)}]
        set spot [island_place $rows $row_ys $row_height $island_width $island_height $band $cx $cy $band_obstacles $islands [expr {$tile_pitch / 3}]]
        if {$spot eq ""} {
          error [format "no place for a spare island near (%.1f, %.1f) in the %s region" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $region]
        }
        lassign $spot distance x y
        lappend islands [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
        set domain [expr {$zone eq "bus" && ($i + $j) % 2 == 0 ? "hclk" : "clk"}]
        set name [format "spare_%s_%02d" $region $placed]
        build_island $block $db $name $x $y $row_height $spare_island_rows $rows $domain $clock_nets $reset_nets $scan_enable_net
        lappend table [list $name $region $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $zone]
        incr placed
        incr number
      }
    }
    puts [format "Region %-7s %-5s band %7.1f to %7.1f um, pitch %4.0f um, %d by %d islands" $region $zone \
      [expr {$by0 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$tile_pitch / double($dbu)}] $columns $lines]
  }
  puts [format "Region %-7s %d islands" $region $placed]
  if {$placed == 0} {
    error "no spare island in the $region region"
  }
}

# Gate the spare flops' clock, one gate for each region, zone and clock, where the settings ask for it
# The gate stands in a small island of its own nearest the middle of its flops' islands. Its enable comes from a hold
# flop whose input is tied low, and a tie-high cell stands beside it for the metal-only change that opens the gate. Outside the bus zone the clk islands
# serve the datapath, so their gate hangs on the datapath's clock gate and stops with it; in the bus zone they serve
# the register side and stay on the free clock.
set gates {}
if {[info exists spare_clock_gate]} {
  set gate_width 0
  foreach part $spare_clock_gate {
    set width 0
    foreach {kind master_name} $part {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set gate_width [expr {max($gate_width, $width)}]
  }
  set gate_height [expr {[llength $spare_clock_gate] * $row_height}]
  set groups {}
  foreach row $table {
    lassign $row name region domain x y zone
    dict lappend groups [list $region $zone $domain] $row
  }
  set region_box [region_boxes $block $macro_master $halo_dbu]
  dict for {key members} $groups {
    lassign $key region zone domain

    # Find the middle of the group's islands and the band of the island nearest it
    set sum_x 0.0
    set sum_y 0.0
    foreach row $members {
      set sum_x [expr {$sum_x + [lindex $row 3] * $dbu + $island_width / 2.0}]
      set sum_y [expr {$sum_y + [lindex $row 4] * $dbu + $island_height / 2.0}]
    }
    set cx [expr {round($sum_x / [llength $members])}]
    set cy [expr {round($sum_y / [llength $members])}]
    set nearest ""
    foreach row $members {
      set ix [expr {round([lindex $row 3] * $dbu)}]
      set iy [expr {round([lindex $row 4] * $dbu)}]
      set distance [expr {abs($ix - $cx) + abs($iy - $cy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $ix $iy]
      }
    }
    lassign $nearest distance ix iy
    set band ""
    foreach candidate [region_bands $rows $row_ys [dict get $region_box $region] $keepouts] {
      lassign $candidate bx0 by0 bx1 by1
      if {$ix >= $bx0 && $ix < $bx1 && $iy >= $by0 && $iy < $by1} {
        set band $candidate
      }
    }
    if {$band eq ""} {
      error "no band holds the spare island at ([expr {$ix / double($dbu)}], [expr {$iy / double($dbu)}]) in the $region region"
    }
    set reach [expr {round([dict get $spare_pitch $region] * $dbu)}]
    set spot [island_place $rows $row_ys $row_height $gate_width $gate_height $band $cx $cy $obstacles $islands $reach]
    if {$spot eq ""} {
      set spot [island_place $rows $row_ys $row_height $gate_width $gate_height $band $ix $iy $obstacles $islands $reach]
    }
    if {$spot eq ""} {
      error "no place for the spare clock gate of the $region region's $domain flops"
    }
    lassign $spot distance x y
    lappend islands [list $x $y [expr {$x + $gate_width}] [expr {$y + $gate_height}]]

    # Build the gate's island, then hang the group's flops on the gated clock
    set name [expr {$zone eq "bus" ? "spare_gate_${region}_bus_$domain" : "spare_gate_${region}_$domain"}]
    set gate_clock_nets $clock_nets
    if {$domain eq "clk" && $zone ne "bus" && [info exists spare_gate_clock_root]} {
      set root [$block findInst $spare_gate_clock_root]
      if {$root eq "NULL" || [$root findITerm GCLK] eq "NULL" || [[$root findITerm GCLK] getNet] eq "NULL"} {
        error "no clock gate output $spare_gate_clock_root/GCLK for the spare gates"
      }
      dict set gate_clock_nets clk [[$root findITerm GCLK] getNet]
    }
    set made [build_island $block $db $name $x $y $row_height $spare_clock_gate $rows $domain $gate_clock_nets $reset_nets $scan_enable_net]
    set gated [odb::dbNet_create $block "gated_${name}_clk"]
    $gated setSigType CLOCK
    set gate [$block findInst "${name}_gate"]
    set hold [$block findInst "${name}_hold"]
    if {$gate eq "NULL" || $hold eq "NULL"} {
      error "the spare clock gate island $name needs a gate and a hold flop"
    }
    [$gate findITerm GCLK] connect $gated

    # Hold the gate shut from its own flop, which resets to 0 and reloads its tied-low input
    # A gate enable tied to a constant would leave the spare flops without a clock in timing, scan shift included.
    [$hold findITerm CLK] connect $gated
    set enable [odb::dbNet_create $block "enable_$name"]
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $enable
    [$hold findITerm Q] connect $enable
    foreach inst $made {
      set master_name [[$inst getMaster] getName]
      if {[string match *tiehi* $master_name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
      }
    }
    set flops 0
    foreach row $members {
      set flop [$block findInst "[lindex $row 0]_flop"]
      if {$flop eq "NULL"} {
        error "no spare flop [lindex $row 0]_flop"
      }
      [$flop findITerm CLK] connect $gated
      incr flops
    }
    set branch [[dict get $gate_clock_nets $domain] getName]
    lappend gates [list $name $region $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $flops $branch]
    puts [format "Spare clock gate %s at (%.1f, %.1f) um: %d flops, clock from %s" $name [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $flops $branch]
  }
}

# Keep the spare gates and ties out of repair, resizing and buffer removal; the flops stay open to the clock tree,
# the reset buffering and the scan chains, which must reach them
set area 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential]} {
    continue
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Write the island table
set report [open $build_dir/spares.tsv w]
puts $report "island\tregion\tzone\tclock\tx_um\ty_um"
foreach row $table {
  lassign $row name region domain x y zone
  puts $report [join [list $name $region $zone $domain [format %.2f $x] [format %.2f $y]] "\t"]
}
close $report
set domains {}
foreach row $table {
  dict incr domains [lindex $row 2]
}
puts [format "Spare islands: %d (%s), %.0f um2 of cells" $number [join [lmap {k v} $domains {list $k $v}] ", "] [expr {$area / $dbu / $dbu}]]
if {[llength $gates] > 0} {
  set report [open $build_dir/spare_gates.tsv w]
  puts $report "gate\tregion\tclock\tx_um\ty_um\tflops\tclock_net"
  foreach row $gates {
    lassign $row name region domain x y flops branch
    puts $report [join [list $name $region $domain [format %.2f $x] [format %.2f $y] $flops $branch] "\t"]
  }
  close $report
  puts "Spare clock gates: [llength $gates]"
}

save_stage spares
