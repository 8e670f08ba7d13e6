# Settings of the 163.84 MHz grade, read after flow/settings.tcl
# The floorplan, pins, SRAM slots and grid are the released ones: only what the 6.1035 ns period needs changes here.

set func_sdc constraints/func_164.sdc
set shift_sdc constraints/shift_164.sdc

# Clock tree
# The SRAM reads bind at this period, so the SRAM clock pins lead the registers' mean arrival further than in 1.x.
# The enables, the tightest SRAM inputs, kept 0.55 ns with the 1.x leads of 0.03 to 0.36 ns.
set sram_clock_lead {0.2 0.45}

# Routing
# The repair after routing times nominal capacitance; at this period the slow corner's 12% more lost up to 0.37 ns after it.
set eco_setup_margin 0.4

# A weak gate on a long net grows its slew faster than the 12% of extra capacitance at the slow corner: an a22oi_1
# at 2.2 ns of nominal slew reached 2.62 ns against the limit of 2.51 ns, and cost 2.6 ns on a corner turn path.
set slew_margin 30

# Spare cells
# Islands of the same mix in every region, in two rows each. The pitch of each region keeps the stub from a tapped
# net to the nearest island within what the region's nets can take at the slow corner (plan.rst, Spare cells).
set spare_island_rows {
  {flop sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 tielo_0 sg13g2_tielo}
  {xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
   nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 tielo_1 sg13g2_tielo tiehi sg13g2_tiehi}
}
# Stub cost on an X1 driver at the slow corner in ps per um, and the slack kept back from the stub budget in ns
set spare_stub_cost 1.6
set spare_stub_margin 0.1
set spare_pitch {west 180 column 120 east 190}
set place_start spares
set spare_bus_depth 250
set spare_bus_pitch 120

# Metal-only changes
# A tapped net must keep this setup slack with its stub, timed from placement estimates before routing
set eco2_tap_least_slack 0.05
