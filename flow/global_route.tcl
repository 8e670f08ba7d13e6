# Global routing, antenna diodes and fill

source flow/common.tcl
open_stage cts 1
set_dont_use $dont_use_cells

before_global_route

# Route Metal2 to Metal5 with room kept on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Judge timing on the global routes and repair what they cost
estimate_parasitics -global_routing
report_stage global_route_before_repair
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect gates against long wires with diodes, then route the changes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $build_dir/reports/global_route_antenna.rpt

# Fill the rows with plain fill cells; decap cells break Metal1 spacing in this kit
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
