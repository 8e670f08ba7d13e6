`verilator_config
// The kit's SRAM model is not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"
