# Timing repair on the routed design

source flow/common.tcl
open_stage route 1
set_dont_use $dont_use_cells

# Free the rows for new and larger cells
remove_fillers

# Repair on extracted wires and route the changes
# The setup and slew margins stand for the slow corner's 12% more capacitance than the nominal rules give.
repair_routed $eco_setup_margin $hold_margin $slew_margin $extraction_rules

# Repair antennas that the new wires broke
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  puts "Antenna round $round: $antenna_violations nets"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route {*}[route_options]
  set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
}
puts "Antenna violations after the repair: $antenna_violations"

# Fill the rows again and check cells and wires
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routes $build_dir/reports/eco_check.rpt

extract_parasitics -ext_model_file $extraction_rules
report_stage eco
save_stage eco
