# Functional mode of the 163.84 MHz grade: sample clock 6.1035 ns, its port budgets and the crossing bound scaled with it

# Sample clock
set clk_period 6.1035
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.183 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB clock
set hclk_period 20.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the test controls off, because in this mode the tester is absent and both are tied low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Sample input
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_bin[*] smp_zone[*]}]
set_input_delay {*}$clk_outside -max 3.967 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
set_output_delay {*}$clk_outside -max 3.967 [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports smp_ready]

# Beam output
set beam_outputs [get_ports {beam_valid beam_i[*] beam_q[*] beam_exp[*] beam_first beam_last}]
set_input_delay {*}$clk_outside -max 2.441 [get_ports beam_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports beam_ready]
set_output_delay {*}$clk_outside -max 2.441 $beam_outputs
set_output_delay {*}$clk_outside -min 0.0 $beam_outputs

# AHB-Lite slave, reset included
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Test ports of the clk domain
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs

# Test ports of the hclk domain
set_input_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Reset port, asynchronous to every clock
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]

# Bound the reset port, which reaches only the reset synchronizer here and is released at any time
set_max_delay 6.10 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the bridge crossings to one sample period, so that held words settle before their synchronized request or acknowledge
set_max_delay 6.10 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.10 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
