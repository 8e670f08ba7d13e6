Whole sign-off of the final revision
====================================

``make signoff REV=final SIGNOFF_ARGS=--release`` ran in a clean checkout of
commit 48f8454. It rebuilt the final's layout from synthesis (about 2 minutes
at 8 threads, giving the same routed DEF as commit 7a78801), wrote the
views, ran ``signoff run signoff/feldspar_bf.toml -D rev=final --release``
once, and then the project's own checks. The sign-off run took 20 minutes.
Its figures were first recorded by a run of every group but the decks
(``--record``, commit 3423092), which this run compared with.

Verdict
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        42 of 42 items passed, 226 s
   PASS  coverage     7 of 7 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  power        4 of 4 items passed, 772 s
   PASS  rtl          7 of 7 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  lvs          10 of 10 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults

   scan: both clocks: 2004 shift cycles, chains 11111111
   scan: both clocks: 0 mismatches
   xprop: 115 clk and 41 hclk edges checked, 0 unknown outputs
   clk    6985 pins: worst 1.812 ns at u_corner_turn.read_shift_2[1]$_DFFE_PP_/CLK, mean 1.597 ns
   hclk    103 pins: worst 0.751 ns at u_ahb.u_slave.phase_write$_DFF_P_/CLK, mean 0.717 ns
   before repair: 835116 um2 of cells, 51.3% of the placeable area
   match: die, core, 202 pins and 12 SRAMs are equal
   Own checks: 0 of 5 failed

The lines above are excerpts; the other 17 checks passed as well. Every
check of the final passed at the first whole run, so no violation class had
to be burnt down.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final
     - Base (``runs/2026-12-20-signoff.rst``)
   * - Setup slack, worst (``func``, slow)
     - +0.441 ns
     - +0.323 ns
   * - Hold slack, worst (``shift``, fast)
     - +0.097 ns
     - +0.071 ns
   * - Synthesized cells, registers
     - 46,707, 7,076
     - 44,293, 6,892
   * - Placed cells, cell area
     - 55,009 cells, 920,547 um2
     - 51,892 cells, 883,700 um2
   * - Cells before repair over the placeable area
     - 51.3%
     - 49.2%
   * - ``clk`` and ``hclk`` insertion, slow corner
     - 1.812 ns and 0.751 ns
     - 1.761 ns and 0.731 ns
   * - Clock skew and port skew (sign-off)
     - 0.299 ns, 0.167 ns
     - 0.229 ns, 0.162 ns
   * - Wire, vias
     - 2,574,230 um, 421,642
     - 2,477,998 um, 397,878
   * - Power at typical, workload run
     - 34.12 mW
     - 33.07 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.07% and 0.09%
     - 0.11% and 0.09%
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100% of lines and branches
     - the same

Worst paths
-----------

From ``python3 scripts/worst_paths.py`` on this run's timing reports and
routed DEF, at the worst corner of each mode:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Slack (ns)
     - Start
     - End
     - Where
   * - func, setup, slow
     - +0.441
     - ``u_corner_turn.read_select_2[0]``
     - ``u_corner_turn.out_q[6]``
     - From the buffer B corridor in the macro column (1163, 507) to the
       east band beside the column's south-east corner (1529, 159)
   * - func, hold, fast
     - +0.106
     - ``hwdata[3]`` (port)
     - ``u_ahb.u_slave.request_write_data[3]``
     - West band under the north edge (226, 1232)
   * - shift, setup, slow
     - +6.106
     - ``u_ahb.u_bridge.read_data[0]``
     - ``u_ahb.u_slave.hrdata[0]``
     - West band under the north edge (560, 1198) to (487, 1247)
   * - shift, hold, fast
     - +0.097
     - ``rst_n`` (port, removal)
     - ``u_reset_sync.u_sync.stage1``
     - West band near the south edge (558, 163)

The worst setup path is the base's: the corner turn's read select in the
corridor of buffer B, into the column transform's input register. The
complex product is not among the worst paths, because it runs from register
to register in the west band. To gain margin, the next step would be the same
as in the base: register the bank select one cycle earlier, or place the
output register in the corridor. For hold in shift, the ``rst_n`` removal
check at the release synchronizer would get a hold buffer of its own.
