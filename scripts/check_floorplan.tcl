# Floorplan and scan check

source flow/settings.tcl
source flow/regions.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
set def $::env(CHECK_DEF)
puts "Checking $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc um {value} {
  expr {double($value) / $::dbu}
}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Macros by path, orientation and block
set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set boxes {}
set macro_slots_orient {}
foreach {part row column orient path} $macro_slots {
  dict set macro_slots_orient $part,$row $orient
  set inst [$block findInst $path]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro_master} {
    fail "no $macro_master at $path"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "$path is [$inst getOrient], the plan has $orient"
  }
  dict set boxes $part,$row,$column [box_of [$inst getBBox]]
}
if {[llength [macro_insts $block $macro_master]] != [llength $macro_slots] / 5} {
  fail "[llength [macro_insts $block $macro_master]] SRAMs, the plan has [expr {[llength $macro_slots] / 5}]"
}
puts "Checked the orientation of [dict size $boxes] SRAMs"

# Column east of the centre, corner turn flush south, calibration flush north, both blocks in one column
if {[dict size $boxes] == 12} {
  set west [lindex [dict get $boxes south,0,0] 0]
  set east [lindex [dict get $boxes south,0,1] 2]
  foreach key [dict keys $boxes] {
    lassign [dict get $boxes $key] x0 y0 x1 y1
    if {[lindex [split $key ,] 2] == 0 && $x0 != $west || [lindex [split $key ,] 2] == 1 && $x1 != $east} {
      fail "SRAM $key is out of the column"
    }
  }
  set column_w [um [expr {$east - $west}]]
  if {$column_w > 2 * [um [expr {[lindex [dict get $boxes south,0,0] 2] - $west}]] + $column_gap + 1.0} {
    fail "the column is [format %.1f $column_w] um wide"
  }
  if {($west + $east) / 2 <= ($core_x0 + $core_x1) / 2} {
    fail "the column's centre is not east of the core's centre"
  }
  if {[lindex [dict get $boxes south,0,0] 1] != $core_y0} {
    fail "the corner-turn block is not flush with the south edge"
  }
  if {[lindex [dict get $boxes north,1,0] 3] != $core_y1} {
    fail "the calibration block is not flush with the north edge"
  }

  # Corridors between each facing pair, pins towards them
  foreach {lower upper} {south,0 south,1 south,2 south,3 north,0 north,1} {
    set gap [um [expr {[lindex [dict get $boxes $upper,0] 1] - [lindex [dict get $boxes $lower,0] 3]}]]
    if {$gap < $corridor} {
      fail "the corridor between rows $lower and $upper is [format %.1f $gap] um"
    }
  }
  puts [format "Checked the column: %.1f um wide, %.1f um from the core's west edge" $column_w [um [expr {$west - $core_x0}]]]

  # Keep-outs on every side without pins that does not touch the core's edge
  set halo_dbu [expr {round($halo * $dbu)}]
  set strips {}
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    lassign [split $key ,] part row column
    lappend strips "$key west" [list [expr {$x0 - $halo_dbu}] $y0 $x0 $y1] "$key east" [list $x1 $y0 [expr {$x1 + $halo_dbu}] $y1]
    set pins_down [expr {[dict get $macro_slots_orient $part,$row] eq "R0"}]
    if {$pins_down && $y1 < $core_y1} {
      lappend strips "$key back" [list $x0 $y1 $x1 [expr {min($y1 + $halo_dbu, $core_y1)}]]
    }
    if {!$pins_down && $y0 > $core_y0} {
      lappend strips "$key back" [list $x0 [expr {max($y0 - $halo_dbu, $core_y0)}] $x1 $y0]
    }
  }
  foreach {name strip} $strips {
    set covered 0
    foreach blockage [$block getBlockages] {
      set covered [expr {$covered + [overlap_area $strip [box_of [$blockage getBBox]]]}]
    }
    foreach other [dict values $boxes] {
      set covered [expr {$covered + [overlap_area $strip $other]}]
    }
    if {$covered < [overlap_area $strip $strip]} {
      fail "the keep-out beside SRAM $name is incomplete"
    }
  }
  puts "Checked [expr {[llength $strips] / 2}] keep-outs"
}

# No standard cell centred on a macro or a keep-out, which global placement may still overlap by a little
set intruders 0
set shapes [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
foreach inst [macro_insts $block $macro_master] {
  lappend shapes [box_of [$inst getBBox]]
}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach shape $shapes {
    if {[overlap_area [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $shape] > 0} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand on macros or keep-outs"
}

# Utilization of the core and of each region
set regions [region_boxes $block $macro_master [expr {round($halo * $dbu)}]]
set used_total 0.0
set free_total 0.0
dict for {name box} $regions {
  set free [um [um [placeable_area $block $macro_master $box]]]
  set used [um [um [placed_cell_area $block $box]]]
  set used_total [expr {$used_total + $used}]
  set free_total [expr {$free_total + $free}]
  set util [expr {100.0 * $used / $free}]
  puts [format "Region %-7s %5.1f%% of %9.0f um2" $name $util $free]
  if {$util > 100.0 * $place_density} {
    fail [format "region %s is %.1f%% full, over the placement density of %.0f%%" $name $util [expr {100.0 * $place_density}]]
  }
}
set util [expr {100.0 * $used_total / $free_total}]
puts [format "Core utilization %.1f%%" $util]

# Frozen outline
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_size [list [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]
if {abs([lindex $die_size 0] - $die_width) > 1e-3 || abs([lindex $die_size 1] - $die_height) > 1e-3} {
  fail [format "die is %.2f x %.2f um, the frozen outline is %.2f x %.2f um" {*}$die_size $die_width $die_height]
}
set core_expected [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach have [list $core_x0 $core_y0 $core_x1 $core_y1] want $core_expected {
  if {abs([um $have] - $want) > 1e-3} {
    fail [format "core box edge at %.3f um, the frozen outline has %.3f um" [um $have] $want]
  }
}
puts [format "Die %.2f x %.2f um" {*}$die_size]

# Pin sides and parts of each edge
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set column_west [expr {[dict exists $boxes south,0,0] ? [lindex [dict get $boxes south,0,0] 0] : $die_x1}]
foreach {edge part bases} $pin_groups {
  foreach base $bases {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $base && ![string match "$base\\\[*" $name]} {
        continue
      }
      set pin [lindex [$bterm getBPins] 0]
      if {$pin eq ""} {
        fail "port $name is not placed"
        continue
      }
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {[$box xMin] == $die_x0 ? "west" : [$box xMax] == $die_x1 ? "east" : [$box yMax] == $die_y1 ? "north" : [$box yMin] == $die_y0 ? "south" : "inside"}]
      if {$side ne $edge} {
        fail "port $name is on the $side edge, the plan has $edge"
      } elseif {$part eq "middle" && abs($y - ($die_y0 + $die_y1) / 2) > ($die_y1 - $die_y0) / 6} {
        fail "port $name is outside the middle third of the $edge edge"
      } elseif {$part ne "middle" && $x >= $column_west} {
        fail "port $name is not west of the macro column"
      }
    }
  }
}
puts "Checked the pin sides"

# Supply pins on TopMetal1, nothing on TopMetal2, and signals on Metal1 to Metal5
set top_layer [lindex [split $signal_layers -] end]
if {$top_layer ne "Metal5" || [lindex [split $signal_layers -] 0] ni {Metal1 Metal2}} {
  fail "signal layers are $signal_layers"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "TopMetal1" || !$supply && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "port [$bterm getName] has a pin on $layer"
      }
    }
  }
}
puts "Checked the layers"

# Scan chains, traced from scan_in[k] through SCD and Q to scan_out[k]
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          if {[set input [[$candidate getInst] findITerm $pin]] ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}
set lengths {}
dict for {index domain} $scan_chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set net [$in_term getNet]
  set length 0
  set last ""
  while 1 {
    if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$index\]"] >= 0} {
      break
    }
    set next ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || $length > 100000} {
      fail "chain $index breaks after $length flops"
      break
    }
    incr length
    set last $next
    set port [clock_port [$next findITerm CLK]]
    if {$port ne $domain} {
      fail "chain $index holds [$next getName], clocked by '$port'"
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$last ne "" && [regexp "\\.${synchronizer_first_stage}(\\\$|\$)" [$last getName]]} {
    fail "chain $index ends on the synchronizer first stage [$last getName]"
  }
  dict set lengths $index $length
  puts "Chain $index on $domain: $length flops"
}
set main_lengths {}
dict for {index domain} $scan_chains {
  if {$domain eq "clk"} {
    lappend main_lengths [dict get $lengths $index]
  }
}
if {[llength $main_lengths] && [tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths] > 1} {
  fail "clk chains differ by more than one flop: $main_lengths"
}
if {[dict size $scan_chains] != 8} {
  fail "[dict size $scan_chains] chains, the plan has 8"
}

# Every synchronizer first stage feeds its second stage alone
foreach inst [$block getInsts] {
  if {![regexp "^(.*)\\.${synchronizer_first_stage}(\\\$.*)?\$" [$inst getName] -> prefix]} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && ![string match "$prefix.${synchronizer_last_stage}*" [[$iterm getInst] getName]]} {
      fail "synchronizer first stage [$inst getName] also feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {[llength $failures]} {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check passed"
