# Detailed placement and repair

source flow/common.tcl
open_stage scan_stitch
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports and repair slew, capacitance and fanout, which also builds the scan enable tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner under the constraints' derates and uncertainty, with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_design_area > $reports/place_area.rpt

save_stage place
