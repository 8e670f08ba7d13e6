Placement at 32 zones
=====================

The first placement (2026-12-20-first-placement) gave 47,605 cells at 64
zones, so the top's ``ZONES`` was set to 32, the smallest value accepted.
This run took the committed RTL through the whole flow to placement, the CI
checks and the equivalence check, at 8 threads, from main at 21f3e82. Timing
is at the slow corner with 5% derates on cells and nets, the full setup
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 zones
     - 32 zones
   * - Cells (flat synthesis)
     - 47,605
     - 45,594
   * - Registers
     - 7,657
     - 6,892
   * - Cell area after the scan swap (um2)
     - 872,481
     - 810,937
   * - Core (um)
     - 1,916.64 x 1,277.64
     - 1,865.76 x 1,243.62
   * - Worst setup slack after placement (ns)
     - 0.638
     - 0.572
   * - Worst hold slack, not yet repaired (ns)
     - -0.068
     - -0.490

The smaller table took 765 flops and about 2,300 cells out of ``u_ahb``.
The design stays 40% over the planned 32,500 cells, and the two transforms
hold more than half of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_cal`` (four SRAMs included)
     - 3,692
     - 260,543
   * - ``u_phase``
     - 6,577
     - 82,305
   * - ``u_premult``
     - 5,687
     - 65,218
   * - ``u_row_fft``
     - 11,744
     - 186,033
   * - ``u_corner_turn`` (eight SRAMs included)
     - 2,174
     - 434,081
   * - ``u_col_fft``
     - 12,418
     - 199,733
   * - ``u_beam_out``
     - 531
     - 10,144
   * - ``u_ahb``
     - 3,065
     - 71,423
   * - Top level
     - 154
     - 1,130

.. list-table::
   :header-rows: 1

   * - Region
     - Placeable (um2)
     - Utilization after global placement
   * - West band
     - 794,648
     - 52.9%
   * - Macro column corridors and middle gap
     - 419,792
     - 47.2%
   * - East band
     - 414,548
     - 53.3%

The whole core is at 49.8%. Chains 0 to 6 hold 969 or 970 flops of
``clk`` and chain 7 the 103 flops of ``hclk``, with the five synchronizers
kept in pairs. The SRAM capture registers are 448 flops.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cells
   * - ``u_col_fft.u_twiddle_1.coef_imag[9]`` to ``common_high[23]``
     - 0.572
     - 31
   * - ``u_phase.u_factor.out_re[10]`` to ``u_premult.ir_high[23]``
     - 0.592
     - 28
   * - ``u_col_fft.u_stage_b.read_index[1]`` to ``g_slot[4].word_q[20]``
     - 0.607
     - 27
   * - SRAM ``u_corner_turn.u_bank_b0`` read to ``frame_data[4]``
     - 0.662
     - SRAM and 4 cells
   * - Reset synchronizer to ``u_corner_turn.read_count[1]`` (recovery)
     - 2.094
     - 15
   * - Hold: ``u_row_fft.u_output.out_q[7]`` to SRAM ``u_bank_b2`` ``A_DIN``
     - -0.490
     - 1

The hold misses are at SRAM inputs and are left to the clock tree stage,
where the SRAM clock pins join the register tree.

Checks
------

``make ci-flow``, ``make check-floorplan``, ``make check-floorplan-bad``
(the rotated SRAM was refused) and ``make equivalence`` (equivalent, with
scan enable and test mode held low) all passed. ``signoff run --early`` on
``build/flow/scan_stitch.def`` passed lock, sdc (23 items), constrained (19)
and exceptions (3). The whole run, synthesis to equivalence, took 2.5
minutes.

Not run: clock tree, routing, hold repair, the fast corner and timing of the
shift mode after placement.
