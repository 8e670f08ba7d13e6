+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/ahb_registers.sv
rtl/ahb_slave.sv
rtl/beam_output.sv
rtl/calibration_input.sv
rtl/clock_gate.sv
rtl/corner_turn.sv
rtl/fft32_dif.sv
rtl/fft32_dit.sv
rtl/fft_output.sv
rtl/fft_stage.sv
rtl/fft_twiddle.sv
rtl/fft_twiddle_eighth.sv
rtl/fft_twiddle_table.sv
rtl/phase_factor.sv
rtl/phase_generator.sv
rtl/phase_table.sv
rtl/premultiplier.sv
rtl/register_bridge.sv
rtl/register_file.sv
rtl/reset_sync.sv
rtl/sram_256x32.sv
rtl/sync_2ff.sv
rtl/zone_table.sv
rtl/feldspar_bf.sv
tb/feldspar_bf_tb.sv
