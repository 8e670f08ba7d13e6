First placement of the full RTL
===============================

This run took the base RTL (``ZONES`` = 64) through synthesis, floorplan,
scan swap, power grid, global placement, scan stitching and placement with
repair, at 8 threads. The flow scripts are those of commit a867036 and the
tool scripts those of 619ca96. The RTL was main at 82af07b with the AHB-Lite
files (``ahb_registers``, ``ahb_slave``, ``register_bridge``,
``register_file``, ``zone_table``) as they stood in the working tree, not yet
committed. Timing is at the slow corner (1.08 V, 125 C) with 5% derates on
cells and nets, the full setup uncertainty and ideal clocks.

Size
----

Synthesis gave 47,605 cells, 7,657 of them registers, and 761,078 um2 of
standard cells beside 593,862 um2 of SRAM. That is 46% over the planned
32,500 cells. The count of each unit comes from a second run that keeps the
units apart (``make synth-units``), so it differs slightly from the flat
netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``u_cal`` (four SRAMs included)
     - 3,698
     - 260,874
     - 718
   * - ``u_phase``
     - 6,524
     - 81,660
     - 486
   * - ``u_premult``
     - 5,649
     - 64,616
     - 265
   * - ``u_row_fft``
     - 11,758
     - 186,197
     - 1,811
   * - ``u_corner_turn`` (eight SRAMs included)
     - 2,166
     - 433,985
     - 462
   * - ``u_col_fft``
     - 12,337
     - 198,786
     - 1,984
   * - ``u_beam_out``
     - 529
     - 10,131
     - 136
   * - ``u_ahb``
     - 5,370
     - 124,652
     - 1,793
   * - Top level
     - 146
     - 1,038
     - 2

Of ``u_ahb``'s flops, 1,536 hold the zone table (64 words of 24 bits).
The SRAM capture registers are 448 flops.

Floorplan
---------

After the scan swap the cells take 872,481 um2. At 50% of the placeable
area, with the SRAMs and 96,358 um2 of keep-outs, the script sized the core
at 1,916.64 by 1,277.64 um (die 1,935.84 by 1,292.76 um). The macro column
stands 691.6 um from the core's west edge and is 853.4 um wide. Outside the
20 um side keep-outs, the west band is 671.6 um wide and the east band
351.6 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Placeable (um2)
     - Utilization after global placement
   * - West band
     - 858,089
     - 52.3%
   * - Macro column corridors and middle gap
     - 450,187
     - 49.9%
   * - East band
     - 449,193
     - 51.5%

The whole core is at 49.6% by the scan-swapped netlist. Global placement
ended at an overflow of 0.0995, and its timing-driven pass added 5.2% of
virtual area.

Scan
----

7,557 flops on ``clk`` form chains 0 to 6 of 1,079 or 1,080 flops, and the
100 flops on ``hclk`` form chain 7. Five synchronizers are stitched as pairs,
first stage ahead of the second, so no chain ends on a first stage. The
floorplan check traced all eight chains from ``scan_in`` to ``scan_out``.

Timing after placement
----------------------

.. code-block:: text

   worst slack max 0.638
   tns max 0.000
   worst slack min -0.068

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cells
   * - ``u_phase.u_factor.out_im[10]`` to ``u_premult.ii_high[22]``
     - 0.638
     - 30
   * - SRAM ``u_cal.u_bank0`` read to ``host_data[9]``
     - 0.727
     - SRAM (5.46 ns), buffer, ``nor2b``, ``a21o``
   * - ``u_row_fft.u_twiddle_2.position[2]`` to ``pre_i[20]``
     - 0.84
     - 33
   * - ``u_col_fft.u_twiddle_1.coef_difference[0]`` to ``imag_low[26]``
     - 0.85
     - 32
   * - Reset synchronizer to ``u_ahb`` reset pins (recovery)
     - 0.96
     - 16 buffers

Repair balanced most paths near the worst, so many endpoints lie within
0.2 ns of it. Clock tree skew and routed wires will take a part of this. The
worst hold slack (-0.068 ns, into an SRAM's ``A_DIN``) is left to the clock
tree stage.

Checks
------

``make ci-flow`` passed in both modes, and so did ``make check-floorplan``.
``make check-floorplan-bad`` rotated ``u_corner_turn.u_bank_a0`` to R180 and
the check refused it. The CI checks were seen to fail once on a copy of
``func.sdc`` without the beam output delays (40 ports without an output
delay), and once on a constraint that names a missing port (``STA-0366``).
``signoff run --early`` on the stitched DEF passed sdc, constrained and
exceptions.

``make equivalence`` proved the stitched netlist equal to the RTL in about a
minute, with scan enable and test mode held low. The first jobs, which
treated an x of the RTL as a fixed value, ended with no answer: the
reference holds x where the transforms' last stage reads past the end of a
one-word store (``fft_stage.sv``, line 79, in this RTL). With
``golden_x: dont_care`` the proof passed. A copy of the netlist with one
NAND2 changed to a NOR2 failed the same job.

Not run: clock tree, routing, hold repair, the fast corner and the shift
mode's timing after placement. Figures here rest on the SRAM's slow Liberty
and on wire estimates from placement.
