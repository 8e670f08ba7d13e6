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
