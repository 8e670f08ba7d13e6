First layout of the final revision
==================================

``make REV=final gds`` built the final revision of commit 7a78801 from
synthesis to GDS in the frozen outline, with the stage scripts of the base
unchanged (8 threads, about 3 minutes to the routed database). Synthesis
gave 46,719 cells and 7,076 registers, against 44,305 and 6,892 for the base.

A first synthesis of the complex product had 28-bit sums. The design review
of the final (design_review.rst, F1) showed that the ``c_q`` sum reaches
2^27 at ``x = (-2048, -2048)`` with gain word 0x80008000, so that run was
stopped after placement (WNS +0.462 ns) and the RTL widened to 29 bits
before this one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Notes
   * - Floorplan
     -
     -
     - 835,116 um2 of cells after the scan swap, 51.3% of the placeable area
       (base 49.2%)
   * - Placement
     - +0.684
     -
     - TNS 0
   * - Clock trees
     - +0.578
     - +0.100
     -
   * - Global route
     - +0.610
     - +0.102
     - 20 gcell edges over capacity (base 25), worst area 89% full
   * - Detailed route and ECO
     - +0.640
     - +0.110
     - 0 router markers, 0 antenna violations
   * - Final, extracted
     - +0.373
     - +0.109
     - Instance area 1,514,409 um2 (base 1,477,562)

The scan stitch made seven ``clk`` chains of 996 or 997 flops and one
``hclk`` chain of 103. ``make REV=final check-floorplan`` passed with 53.1%
of the core's placeable area in use after placement repair, and
``scripts/check_match.py`` found the die, core, 202 pins and 12 SRAMs equal
to the base's routed layout:

.. code-block:: text

   match: die (0, 0, 1884960, 1258740), core (9600, 7560, 1875360, 1251180), 202 pins, 12 SRAMs
   match: die, core, 202 pins and 12 SRAMs are equal
   MATCH PASS

A sign-off run of this layout without the function and deck groups
(``--only logic,timing,layout``) passed all 20 of its checks, with setup
+0.441 ns, hold +0.097 ns and 34.12 mW of workload power; the deck groups
ran on their own (lvs passed, drc is in the whole run). The CI steps of the
final revision (flow checks in both modes, floorplan check and its bad
twin, equivalence of the stitched netlist, early sign-off) passed.

The picture is ``runs/feldspar_bf_final_routed.png``. The worst global-route
area, at (1483, 490) um, is the corner-turn corridor's east mouth, as in the
base.
