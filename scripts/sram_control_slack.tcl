# Setup and hold slack at each SRAM's control pins

source flow/settings.tcl
set corner $::env(SLACK_CORNER)
set final_dir $::env(SLACK_FINAL)
set sdc $::env(SLACK_SDC)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_def $final_dir/$top.def
read_spef $final_dir/${top}_$corner.spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst setup and hold slack into each pin
foreach inst [get_cells * -filter "ref_name == $macro_master"] {
  set name [get_full_name $inst]
  foreach delay {max min} {
    set row [list $name]
    foreach pin {A_MEN A_WEN A_REN A_ADDR[0] A_DIN[0]} {
      set path [find_timing_paths -to [get_pins -of_objects $inst -filter "name == $pin"] -path_delay $delay]
      if {[llength $path] == 0} {
        lappend row "$pin none"
        continue
      }
      lappend row "$pin [format %.3f [get_property [lindex $path 0] slack]]"
    }
    puts "SLACK $corner $delay [join $row { }]"
  }
}
