Whole sign-off of the base revision
===================================

``make signoff`` rebuilt the layout of commit 9956b7e (4 minutes at 8
threads; a fresh clone rebuilt the same DEF in 3 minutes 45 seconds at 4
threads), wrote the views, ran ``signoff run signoff/feldspar_bf.toml`` once
and then the project's own checks. The sign-off run took 53 minutes, most of
it in drc with the extra rules.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  macros       7 of 7 items passed, 178 s
   PASS  crossings    8 of 8 items passed, 184 s
   PASS  coverage     7 of 7 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 199 s
   PASS  slack        42 of 42 items passed, 212 s
   PASS  corners      12 of 12 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 309 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 378 s
   PASS  sdc          23 of 23 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  routing      6 of 6 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 906 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  lvs          10 of 10 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 3179 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL feldspar_bf-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

   scan: passed
   xprop_rtl: passed
   xprop_netlist: passed
   clock_latency: passed
   utilization: passed
   Own checks: 0 of 4 failed

Every check of the layout passed. The record check failed only because
``runs/signoff.csv`` held no row for ``feldspar_bf-base`` yet;
``make signoff SIGNOFF_ARGS=--record`` ran the whole of it again to write
one.

The second whole run, with ``--record``, passed every check again on the
same layout and wrote 15 figures to ``runs/signoff.csv``; drc took 51
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3032 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS feldspar_bf-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Own checks: 0 of 4 failed
   Sign-off run exit status 0

Later runs compare their main figures with that record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow (1.08 V, 125 C, max RC)
     - +0.323
     - +0.361
   * - func
     - typical
     - +1.555
     - +0.206
   * - func
     - fast (1.32 V, -40 C, min RC)
     - +1.811
     - +0.120
   * - shift
     - slow
     - +5.886
     - +0.279
   * - shift
     - typical
     - +6.395
     - +0.146
   * - shift
     - fast
     - +6.685
     - +0.071

No endpoint fails, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,884.96 by 1,258.74 um (2.373 mm2)
   * - Core
     - 1,865.76 by 1,243.62 um (2.320 mm2)
   * - Placed cells, cell area
     - 51,892 cells, 883,700 um2; SRAMs 593,862 um2; 63.7% of the core
   * - Cells before repair over the placeable area
     - 49.2% (``check-utilization``)
   * - ``clk`` insertion at the slow corner (``check-clock-latency``)
     - 1.761 ns at worst, 1.597 ns on average
   * - ``hclk`` insertion at the slow corner
     - 0.731 ns at worst, 0.712 ns on average
   * - Clock skew, port skew, clock slew at typical (sign-off)
     - 0.229 ns, 0.162 ns, 56 ps
   * - SRAM clock pins against the registers' mean
     - 0.27 ns early to 0.02 ns late before routing, up to 0.32 ns early after it (slow corner)
   * - Wire, vias, router markers
     - 2,477,998 um (none on Metal1, TopMetal1 or TopMetal2), 397,878, 0
   * - DRC, LVS, antenna
     - 0 markers with the extra rules; 10 of 10; 0 violations
   * - Power at typical, workload run
     - 33.07 mW (clock 7.16, SRAMs 4.60, leakage 0.01)
   * - Static drop with the top's 318 crossing points as feeds
     - ``VDD`` 1.33 mV (0.11%), ``VSS`` 1.05 mV (0.09%), against 3%

Not run here: metal density fill and its rules, which the configuration
does not ask for, and the kit's stricter antenna deck.

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/feldspar_bf-base
build/base/final/feldspar_bf.def`` reads the worst setup and hold path of
each mode and corner from the sign-off run's timing reports and places their
ends in the floorplan. At the worst corner of each mode:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Slack (ns)
     - Start
     - End
     - Where
   * - func, setup, slow
     - +0.323
     - ``u_corner_turn.read_select_2[0]``
     - ``u_corner_turn.out_i[6]``
     - Macro column, from the buffer B corridor (1038, 499) to the column's
       south-east corner (1455, 163)
   * - func, hold, fast
     - +0.119
     - ``smp_valid`` (port)
     - ``u_cal.pin_valid``
     - West band, pin flop at (283, 620)
   * - shift, setup, slow
     - +5.886
     - ``u_ahb.u_bridge.read_data[26]``
     - ``u_ahb.u_slave.hrdata[26]``
     - From the calibration corridor (1027, 1115) to the north-west AHB-Lite
       logic (594, 1187)
   * - shift, hold, fast
     - +0.071
     - ``rst_n`` (port, removal)
     - ``u_reset_sync.u_sync.stage1``
     - West band near the south edge (523, 42)

To gain setup margin, the next step would be the corner turn's read select:
the selected word crosses from the corridor of buffer B to the column
transform's input in one cycle. Placing ``out_i`` and ``out_q`` in the
corridor, or registering the bank select one cycle earlier, would shorten
that wire by about 300 um. To gain hold margin in shift, the ``rst_n`` input
to the release synchronizer would get a hold buffer or a larger hold margin
in the repair of that one endpoint, because the port has only the chip's
input delay in front of it.
