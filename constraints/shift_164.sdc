# Scan shift mode of the 163.84 MHz grade: as constraints/shift.sdc, with the crossing bound of one 6.1035 ns sample period

# Tester clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Hold the block in shift, because the tester drives both controls high for the whole load and unload
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set half_period [expr {0.5 * $shift_period}]

# Ports timed by the tester on clk, the reset included since test mode bypasses its synchronizer
set clk_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] smp_valid smp_i[*] smp_q[*] smp_first smp_bin[*] smp_zone[*] beam_ready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] smp_ready beam_valid beam_i[*] beam_q[*] beam_exp[*] beam_first beam_last}]
set_input_delay {*}$clk_outside -max $half_period $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $half_period $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports timed by the tester on hclk
set hclk_inputs [get_ports {scan_in[7] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set hclk_outputs [get_ports {scan_out[7] hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max $half_period $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $half_period $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# Bound the paths between the two tester clocks, whose phase the tester does not fix, as in the functional mode
set_max_delay 6.10 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.10 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
