# Power grid

source flow/common.tcl
open_stage scan_swap

# Supply nets, SRAM supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Shift the TopMetal1 straps clear of the gaps between side-by-side SRAMs, where a strap would feed nothing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend edges [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set gaps {}
set edges [lsort -unique -real -index 0 $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] > [lindex $left 1]} {
    lappend gaps [list [lindex $left 1] [lindex $right 0]]
  }
}
set clearance [expr {$topmetal_width + 2.0}]
while 1 {
  set clear 1
  for {set x [expr {$core_x0 + $topmetal_offset}]} {$x < $core_x1} {set x [expr {$x + $topmetal_pitch / 2}]} {
    foreach gap $gaps {
      if {$x > [lindex $gap 0] - $clearance && $x < [lindex $gap 1] + $clearance} {
        set clear 0
      }
    }
  }
  if {$clear} {
    break
  }
  set topmetal_offset [expr {$topmetal_offset + $topmetal_track_pitch}]
}
puts "TopMetal1 straps start [format %.2f $topmetal_offset] um into the core"

# Rails, sparse Metal5 straps and the TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset -spacing $core_strap_spacing -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch -offset $topmetal_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps over each SRAM, dense enough that every VDD! and VDDARRAY! band is crossed
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
