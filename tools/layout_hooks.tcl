# Router hooks of the layout flow

# Bound the tree's skew and sink slew, and build it of buffers alone
proc tree_options {} {
  global cts_max_skew cts_max_slew
  list -max_skew $cts_max_skew -max_slew $cts_max_slew -no_inverters
}

# Leave out the cures against switching neighbours, which no sign-off limit asks for and which cost thousands of buffers
proc before_global_route {} {
  set_signoff_parts -noise_cures 0
}

# Stop detailed routing after the time limit
proc route_options {} {
  global route_time_limit
  list -droute_time_limit $route_time_limit
}

# Check the wires for opens, and the routes against the rules once more
proc check_routes {report} {
  puts "Wiring faults: [check_wiring]"
  detailed_route -check_only -output_drc $report
}

# Resize and buffer on extracted wires, route the changes incrementally and extract again
proc repair_routed {setup_margin hold_margin slew_margin rules} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -route_args [route_options]
}

# Time the inputs of a gate one at a time in a timing model, as the sign-off timer and the cells' tables do
proc before_timing_model {} {
  set_joint_inputs 0
}
