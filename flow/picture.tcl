# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Note the centres of the cells to be marked, for flow/picture_marks.py
if {[info exists ::env(PICTURE_MARK)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set sink [open $::env(PICTURE_FILE).marks w]
  puts $sink "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        puts $sink "[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
      }
    }
  }
  close $sink
  set die_box [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $die_box -width 1000 $::env(PICTURE_FILE)
} else {
  save_image -width 1000 $::env(PICTURE_FILE)
}
