# Timing model of one corner

source flow/settings.tcl
source tools/layout_hooks.tcl
set views_dir $build_dir/views
set final_dir $build_dir/final
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir
set_thread_count $threads

# Read the corner's timing views alone, since a second corner would lend its clock-to-output times to this one
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {
    set libs $slow_libs
    set spef $final_dir/${top}_slow.spef
  }
  typ {
    set libs $typical_libs
    set spef $final_dir/$top.spef
  }
  fast {
    set libs $fast_libs
    set spef $final_dir/${top}_fast.spef
  }
  default {
    error "no corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $spef

# Constrain without the ports' driving cell, which the model would count into every arc
set view_sdc $work_dir/${top}_$corner.sdc
set source [open $func_sdc]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
before_timing_model

puts "Writing $views_dir/${top}_$corner.lib"
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
