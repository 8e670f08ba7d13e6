NWell beside the SRAM pin edges
===============================

The first drc run (``--only drc,lvs``, 55 minutes with the extra rules on a
busy machine) read the layout of commit b45c1ec with its rows cut 1 um from
the macros:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1045 s
   FAIL  drc          3 of 4 items passed, 3304 s
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (1306.02, 1123.83) in feldspar_bf, (869.22, 1123.83) in feldspar_bf

Both markers lie under the two upper calibration SRAMs, whose pin edge faces
down. The SRAM's NWell covers the whole pin edge and reaches 0.225 um past
it; a standard cell's NWell reaches 0.39 um past the top of its row. The
highest row under the SRAMs ended 2.18 um below them, which leaves 1.57 um of
PWell. Every SRAM row stands at the same offset from the row grid, so the
gap is the same wherever a row in that orientation faces a pin edge.

Rows are now cut within 2.5 um of a macro (``row_gap``). A separation check
of the SRAMs' NWell against the cells' NWell in the merged GDS (KLayout,
1.8 um) found the two gaps in the old layout, at y 1123.05 to 1124.62 um
along both macros, and none in the new one. The routed setup slack fell from
+0.48 to +0.29 ns at the slow corner, and hold stayed at +0.13 ns at the
fast corner.
