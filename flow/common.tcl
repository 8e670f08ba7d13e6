# Shared set-up of every stage

source flow/settings.tcl

# Timing views and wire values
foreach lib $slow_libs {
  read_liberty $lib
}
set_thread_count $threads

# Open the previous stage's database with the functional constraints
proc open_stage {name} {
  global build_dir func_sdc platform
  puts "Reading $build_dir/$name.odb"
  read_db $build_dir/$name.odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
}

# Save a stage's database and its DEF
proc save_stage {name} {
  global build_dir
  puts "Writing $build_dir/$name.odb"
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
