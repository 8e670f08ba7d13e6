# Detailed routing

source flow/common.tcl
open_stage global_route 1
set_dont_use $dont_use_cells

# Route on the global guides; the router cures antennas at its end
detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}[route_options]

# Repair antennas that the router left, with diodes, and route again
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  puts "Antenna round $round: $antenna_violations nets"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}[route_options]
  set antenna_violations [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
}
puts "Antenna violations after routing: $antenna_violations"

# Check the wires and cells
check_placement -verbose
check_routes $build_dir/reports/route_check.rpt

save_stage route
