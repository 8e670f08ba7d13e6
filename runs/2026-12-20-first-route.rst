First routed layout
===================

This run took the layout of commit b45c1ec from the clock trees through
global routing, antenna diodes and fill, detailed routing, the routed repair
and the GDS merge, at 8 threads, and judged it with sign-off groups run one
by one (``--only``). The layout stages from the tree to the GDS took about
three minutes together.

Global routing
--------------

Global routing on Metal2 to Metal5, with 65% of Metal2, 50% of Metal3 and
15% of Metal4 and Metal5 held back, left 15 gcell edges over the reduced
capacity by 22 tracks, all with free tracks below the real capacity. The
tightest area, at (619, 446) um in the corridor south of the calibration
SRAMs, is at 98% of what detailed routing can fill. Setup slack read
+0.65 ns at the slow corner and hold +0.10 ns at the fast corner after
repair, and no antenna violation was left.

Detailed routing ended with no marker after eight passes, 2,466,560 um of
wire and 398,919 vias, no wire on Metal1, TopMetal1 or TopMetal2. The router
bridged 63 antenna nets itself, and ``check_antennas`` found none after it.

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - TNS, slow (ns)
     - Hold, fast (ns)
   * - Routed, before repair
     - -0.365
     - -4.993
     - +0.074
   * - After the routed repair
     - +0.454
     - 0
     - +0.118

Slow-corner figures use the nominal rules with 12% more capacitance and fast
ones with 12% less, as sign-off does. The worst path before the repair ran
through ``_73874_`` (``a22oi_1``), whose net of 0.254 pF had a slew of
3.26 ns: its driver and load stand in two corridors of the corner-turn
column, and the wire runs round the SRAMs.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 178 s
   FAIL  electrical   17 of 19 items passed, 176 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _74072_/B 2.582 ns (at most 2.507)
   PASS  placement    3 of 3 items passed, 36 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  routing      6 of 6 items passed, 498 s
   ERROR power        0 of 1 items passed, 391 s
           error run: the workload test=workload fails on the final netlist
   PASS  lvs          10 of 10 items passed, 1045 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 59 s

The six pins lie on two nets of about 1,000 um between points 280 um apart,
both round the SRAM column. The repair at nominal capacitance saw 2.40 ns,
under the limit, and left them. Repairs at global routing and after routing
now keep slew and load 15% under their limits; the rebuilt layout's worst
slew at the slow corner is then 0.50 ns, at an SRAM input.

The workload failure came from five SRAM clock pins hung behind clock gates
(``2026-12-20-clock-trees.rst``). With that mended, ``slack``,
``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``power`` all passed, and the static drop on ``VDD`` read 0.08% with the
top's crossing points as feeds.
