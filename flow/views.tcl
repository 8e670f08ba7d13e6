# Hand-off abstract, netlist with supplies and mode constraints

source flow/settings.tcl
set views_dir $build_dir/views
set final_dir $build_dir/final
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir
set_thread_count $threads

# Cover a layer with one obstruction, less each pin shape on it grown by the layer's pitch.
# Cut the die into columns at the cut-outs' edges, and in each column keep what no cut-out takes.
proc cover_layer {die cutouts} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set xs [list $die_x0 $die_x1]
  foreach box $cutouts {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set taken {}
    foreach box $cutouts {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend taken [list $by0 $by1]
      }
    }
    set y $die_y0
    foreach span [lsort -real -index 0 $taken] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend rects [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $die_y1} {
      lappend rects [list $x0 $y $x1 $die_y1]
    }
  }
  return $rects
}

if {[info exists ::env(VIEW_MODE)]} {
  # Resolve a mode's constraints on the routed netlist, at both flow corners as the stages do
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $final_dir/$top.odb
  read_spef -corner slow $final_dir/${top}_slow.spef
  read_spef -corner fast $final_dir/${top}_fast.spef
  set ::clock_tree_built 1
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set_propagated_clock [all_clocks]
  write_sdc $work_dir/${top}_$mode.sdc

  # Drop the library from each driving cell, which names the slow corner's and would fail at every other corner
  set source [open $work_dir/${top}_$mode.sdc]
  set text [read $source]
  close $source
  puts "Writing $views_dir/${top}_$mode.sdc"
  set sink [open $views_dir/${top}_$mode.sdc w]
  puts -nonewline $sink [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
  close $sink
} else {
  # Write the netlist with supplies and the abstract from the routed layout
  read_db $final_dir/$top.odb

  puts "Writing $views_dir/${top}_pg.v"
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v

  # Write the abstract, then obstruct each routing layer over the whole die but for the pins.
  # The writer's own obstructions leave the gaps between the block's wires open (half of Metal5), and a top router
  # would run its wires through them beside nets whose timing the model has already fixed.
  set abstract $work_dir/${top}_abstract.lef
  write_abstract_lef $abstract
  set source [open $abstract]
  set text [read $source]
  close $source
  set obstruction_start [string first "\n  OBS\n" $text]
  set macro_end [string first "\nEND $top\n" $text]
  if {$obstruction_start < 0 || $macro_end < 0} {
    error "no obstruction section in $abstract"
  }
  set pin_shapes {}
  set layer ""
  foreach line [split [string range $text 0 $obstruction_start] \n] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend pin_shapes $layer [list $x0 $y0 $x1 $y1]
    }
  }
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [list 0 0 $die_width $die_height]
  set obstructions "\n  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    set cutouts {}
    if {[dict exists $pin_shapes $layer]} {
      foreach box [dict get $pin_shapes $layer] {
        lassign $box x0 y0 x1 y1
        lappend cutouts [list [expr {max(0.0, $x0 - $pitch)}] [expr {max(0.0, $y0 - $pitch)}] \
          [expr {min($die_width, $x1 + $pitch)}] [expr {min($die_height, $y1 + $pitch)}]]
      }
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [cover_layer $die $cutouts] {
      append obstructions [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
  }
  append obstructions "  END"
  puts "Writing $views_dir/$top.lef"
  set sink [open $views_dir/$top.lef w]
  puts -nonewline $sink [string range $text 0 [expr {$obstruction_start - 1}]]
  puts -nonewline $sink $obstructions
  puts -nonewline $sink [string range $text $macro_end end]
  close $sink
}
