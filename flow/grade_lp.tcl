# Settings of the low-power spin, read after flow/settings.tcl
# The floorplan, pins, SRAM slots, grid and constraints are the released 1.x ones: only the clock tree and the spare
# cells change here.

# Clock tree
# Leaf buffers of drive 4 and 8 under a buf_8 root draw about 3 to 4 mW less than buf_8 and buf_16 while streaming
# (plan.rst, Low-power spin), for the same skew and slew aims.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8

# SRAM clocks hang on the tree below the idle clock gate, which clocks everything they serve
set sram_clock_root u_idle_gate.u_cell
# Each SRAM clock pin is hung where its own arrival, with its wire and load, leads the registers' mean by 0.08 ns
# more than the window's least and 0.08 ns less than its most, and the clock tree stage stops if one is outside that
# at its end. Routing moves a pin's lead by -0.07 to +0.08 ns against the clock tree stage's estimate.
set sram_clock_lead_margin 0.08

# Spare cells, as in the 163.84 MHz grade
set spare_island_rows {
  {flop sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 tielo_0 sg13g2_tielo}
  {xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
   nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 tielo_1 sg13g2_tielo tiehi sg13g2_tiehi}
}
set spare_stub_cost 1.6
set spare_stub_margin 0.1
set spare_pitch {west 180 column 120 east 190}
set place_start spares
set spare_bus_depth 250
set spare_bus_pitch 120

# The spare flops of each region, zone and clock take their clock through one gate, held shut by a flop beside it that
# resets to 0 and reloads a tie-low input. A metal-only change that uses a spare flop moves the gate's enable to the
# tie-high cell next to it. The gate's test enable is scan_en, so that scan shift still runs through the spare flops.
set spare_clock_gate {{gate sg13g2_slgcp_1 hold sg13g2_sdfrbpq_1 tielo sg13g2_tielo} {tiehi sg13g2_tiehi}}
# Outside the bus zone the clk islands' gates take the datapath's gated clock, so that they stop with the datapath
set spare_gate_clock_root u_idle_gate.u_cell
