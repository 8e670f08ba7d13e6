`verilator_config
// Library models are not ours to fix
lint_off -file "*/sg13g2_sram/verilog/*"
// The wrapper's host capture is unused where HOST_PORT is off
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sram_256x32.sv" -match "*load_host*"
