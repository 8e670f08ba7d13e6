# Settings of the 163.84 MHz grade, read after flow/settings.tcl
# The floorplan, pins, SRAM slots and grid are the released ones: only what the 6.1035 ns period needs changes here.

set func_sdc constraints/func_164.sdc
set shift_sdc constraints/shift_164.sdc
