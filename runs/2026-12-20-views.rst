Hand-off views and their read-back check
========================================

These runs wrote the hand-off views of both revisions from their routed
layouts, at 4 threads, and read them back with ``make check-views`` and
``make check-views-bad``. The first models were written by the router, at
main 8ff5473 with uncommitted changes to ``flow/views.tcl``, the ``Makefile``
and the new ``scripts/views.mk``, ``scripts/check_views.tcl`` and
``scripts/check_views.py``. The models were then written again by OpenROAD
(``flow/views_timing.tcl``, also uncommitted), between main 8ff5473 and main
3423092 with uncommitted changes, and finally by the router again from
``flow/views_timing.tcl`` at main 3423092 with uncommitted changes, which is
the version committed. The commits in between changed only run
records, documents and the testbench. The sign-off command was not run.
``make views REV=base`` first redid the base layout from placement on,
because its stage inputs had changed since the last build. The second
``make views`` of each revision left the layouts as they were.

Views
-----

Each revision's ``build/REV/views`` holds the same set of files. Each
model, each constraint file, and the abstract with the netlist with supplies
are written in sessions of their own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - GDS with the SRAMs
     - ``feldspar_bf.gds``
     - Copy of the merged GDS
   * - Abstract
     - ``feldspar_bf.lef``
     - 200 signal pins, ``VDD`` and ``VSS`` as 25 and 26 TopMetal1 straps
   * - Timing models
     - ``feldspar_bf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Written by the router from the routed database, functional mode,
       without the ports' driving cell
   * - Netlists
     - ``feldspar_bf.v``, ``feldspar_bf_pg.v``
     - Without and with supply connections
   * - Parasitics
     - ``feldspar_bf_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - Slow and fast are the nominal extraction with the capacitance unit
       scaled by 1.12 and 0.88
   * - Constraints
     - ``feldspar_bf_func.sdc``, ``feldspar_bf_shift.sdc``
     - Each mode read and resolved on the routed netlist, with the slow and
       fast parasitics loaded as in the flow

The abstract writer's own obstructions cover only the block's shapes grown
to merge, which left 10% of Metal2 and Metal3, 19% of Metal4 and half of
Metal5 open over the core. A top router would lay its wires in those gaps,
next to nets whose timing the model has already fixed. ``flow/views.tcl``
now replaces them with one obstruction over the whole die on Metal1 to
Metal5 and TopMetal1, less each pin shape grown by its layer's pitch. Over
the core this covers all of Metal1 to Metal5 and 83% of TopMetal1, whose
openings are the supply straps. A top can route over the block on TopMetal2
alone and reaches the straps from there.

Read-back check
---------------

``make check-views`` compares every LEF pin with the routed DEF, writes a
top that instantiates the block (``build/REV/check_views/chip_top.v``) and
then runs four OpenROAD sessions at each corner. One links that top with
the kit's LEFs, the block's LEF and the corner's model. Two read each mode's
constraints against the routed netlist and fail on any warning. The last
times the routed netlist with the corner's parasitics, under the functional
constraints without port delays, uncertainty or drivers, for 100 figures of
25 ports (7 ``smp_*``, 7 ``beam_*`` and 11 AHB-Lite ports, both
directions). Each figure is taken at the table point nearest a clock and
data slew of 0.1 ns and a load of 0.02 pF (0.0966 ns, 0.0966 ns and
0.0234 pF, or the nearest index of the output's own table), so that
neither side interpolates. Where a table has no index for a slew or a load,
the block is timed at the target itself (0.1 ns or 0.02 pF). An output with a
single clock-to-output arc is compared with it for both its early and its late
figure, because a top times both edges of the output's window with that arc.

A figure passes within 10 ps or 2% of the block's, whichever is larger.
The 10 ps floor is a fifth of the 50 ps hold uncertainty, and 2% (up to
66 ps on the slowest clock-to-output figure) stays below the 215 ps setup
uncertainty of ``clk``. With the router's models, model and block agreed
within 5 ps wherever they were timed alike:

.. code-block:: text

   pins: 202 in the LEF, 202 in the DEF, size 1884.96 by 1258.74, 0 differences
   top: u_block is a feldspar_bf of 1884960 by 1258740 DBU with 200 pins in the model and 202 in the LEF
   sdc: func at fast, 625 lines read, clocks clk hclk
   liberty slow: port         figure clock edge    slew slew/load    model derate    block     diff
   liberty slow: smp_i[0]     setup  clk   rise   0.097    0.0966  -0.4077  1.000  -0.4078    +0.1p ok
   liberty slow: beam_exp[4]  late   clk   rise   0.097    0.0234   3.1244  1.050   3.2801    +0.5p ok
   liberty slow: hrdata[31]   late   hclk  rise   0.097    0.0234   1.2257  1.050   1.2861    +0.9p ok
   liberty slow: beam_ready   hold   clk   fall   0.097    0.0966   0.7425  1.000   0.7025   +40.0p FAIL

The pins, the top's link and both modes' constraints passed on both
revisions with either set of models. The figures of the models:

.. list-table::
   :header-rows: 1

   * - Revision
     - Models written by
     - Figures beyond the tolerance, slow / typ / fast
     - Largest difference, slow / typ / fast (ps)
     - Verdict
   * - base
     - router
     - 0 / 0 / 0
     - +4.0 / +3.7 / +2.7 (``haddr[2]`` setup, fall)
     - PASS
   * - final
     - router
     - 1 / 1 / 1
     - +40.0 / +25.1 / +13.1 (``beam_ready`` hold, fall)
     - FAIL
   * - base
     - OpenROAD
     - 65 / 59 / 58
     - +321.9 / +186.9 / +108.2 (``hresp`` early, rise)
     - FAIL
   * - final
     - OpenROAD
     - 65 / 60 / 60
     - +362.5 / +210.4 / +122.4 (``hresp`` early, rise)
     - FAIL

``make check-views-bad`` moves ``beam_valid`` 0.42 um north in a copy of the
LEF and puts 0.1 ns on the setup table of ``beam_ready`` (rise) in a copy of
the typical model. With the router's models the check refused both on both
revisions:

.. code-block:: text

   pins: beam_valid differs, LEF only [('Metal3', 1883.96, 562.65, 1884.96, 562.95)], DEF only [('Metal3', 1883.96, 562.23, 1884.96, 562.53)]
   liberty typ: beam_ready   setup  clk   rise   0.097    0.0966   0.8012  1.000   0.7010  +100.2p FAIL
   check-views: FAIL (pins, liberty typ)

A model with ``beam_valid`` renamed also failed the top's link
(``STA-0201 instance u_block port beam_valid not found``), by hand, with the
router's models.

With OpenROAD's models the moved pin was refused on both revisions, but the
changed arc was not refused on the base, so ``make check-views-bad REV=base``
fails. OpenROAD's setup figure was already about 0.1 ns short of the block's,
and the added 0.1 ns brought it within the tolerance:

.. code-block:: text

   liberty typ: beam_ready   setup  clk   rise   0.100    0.1000   0.6918  1.000   0.7011    -9.3p ok
   check-views-bad: FAILED, the check did not refuse both (exit 2)

On the final the same figure came out 14.6 ps short, 0.9 ps beyond its
limit of 13.7 ps (2% of 0.6858 ns), and was refused, so
``make check-views-bad REV=final`` passes. Neither result shows
that the check would find a model made 0.1 ns worse, while the models miss
by as much before they are changed.

What failed and what changed
----------------------------

The first read of the constraint views failed at the typical and fast
corners. ``write_sdc`` names the library of each driving cell, here the
slow one, and the read stopped at the first such line:

.. code-block:: text

   [ERROR STA-0115] library 'sg13g2_stdcell_slow_1p08V_125C' not found.
   Error: feldspar_bf_func.sdc, 516 STA-0115

``flow/views.tcl`` now drops ``-library`` from those lines, as the committed
constraints have it, and every mode reads at every corner without a warning.

Every clock-to-output figure then missed by 5%, the model's late figures
short of the block's and its early ones long, while all setup and hold
figures met within 4 ps:

.. list-table::
   :header-rows: 1

   * - Figure, base at the typical corner
     - Model (ns)
     - Block (ns)
     - Model times 0.95 or 1.05 (ns)
   * - ``smp_ready`` late, rise
     - 1.5433
     - 1.6195
     - 1.6205
   * - ``beam_exp[4]`` early, rise
     - 1.5913
     - 1.5117
     - 1.5117
   * - ``hreadyout`` late, rise
     - 0.9600
     - 1.0074
     - 1.0080

The router's model keeps the functional mode's derates (0.95 early, 1.05
late) in its setup and hold checks but not in its delay arcs. For
``smp_ready``, whose early and late paths are the same, its two tables
differ by 1 ps. A top scales a delay arc by its own cell derate, as it does
any cell's, and leaves checks alone. The check now compares the
clock-to-output figures after the derates read from
``feldspar_bf_func.sdc``, as a top that keeps the block's derates sees them,
and its derate column shows the factor taken.

Hold at ``beam_ready``
~~~~~~~~~~~~~~~~~~~~~~

On the final revision the hold figure of ``beam_ready`` for a falling input
stayed 40 ps higher in the router's model than in OpenROAD's timing of the
block at the slow corner (25 ps typical, 13 ps fast). OpenROAD is the timer
that the sign-off command runs. The path ends at
``u_beam_out.frame_exp[0]``, and the two timers differ on one cell,
``_60899_`` (``sg13g2_a22oi_1``), whose rising output has conditional
arcs. The router's timer gives 0.127 ns there and OpenROAD 0.161 ns. Timed
by the router's own timer, the block gives 0.7425 ns, the model's figure.
The model was therefore 40 ps pessimistic for hold at that port against
the sign-off timer, and ``make check-views REV=final`` failed.

Models from OpenROAD
~~~~~~~~~~~~~~~~~~~~

A model that disagrees with the sign-off timer is a step that the router
was seen to fail at, so the three models are now written by OpenROAD's own
``write_timing_model``, one corner per session, in
``flow/views_timing.tcl``. OpenROAD can't read the router's database, so
the session reads the kit's technology, cell and SRAM LEFs and the routed
``build/REV/final/feldspar_bf.def``, then the corner's Liberty files and
parasitics and the functional constraints without ``set_driving_cell``, as
before. The abstract, the netlist with supplies and both modes'
constraints are still written by the router in ``flow/views.tcl``, the
abstract and the netlist now in a session of their own. On both revisions
they came out identical to the byte to the earlier ones.

OpenROAD's models are built differently from the router's:

.. list-table::
   :header-rows: 1

   * - Part of the model
     - Router
     - OpenROAD
   * - Setup and hold
     - Tables over clock and data slew
     - One value each, written with no slew at the ports
   * - Clock to output
     - An early and a late arc, over clock slew and load
     - One arc over load
   * - Clock pins
     - Minimum period and pulse width
     - Insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - Slew limits of the ports
     - ``max_transition`` on each port
     - None
   * - Size of the slow model, final
     - 553,832 bytes
     - 149,023 bytes

The check's Liberty reader, tried by hand on the final's slow model, stopped
at the first single-value table (``KeyError: 'scalar'``), because it knew only
indexed tables. It now reads a single value, and times the block at the
target slew or load where the model has no index, as described above. The
tolerance and the comparison are unchanged.

With OpenROAD's models the check fails on both revisions, in far more
figures than before:

.. code-block:: text

   liberty slow: beam_ready   hold   clk   fall   0.100    0.1000   0.5870  1.000   0.7026  -115.6p FAIL
   liberty slow: beam_ready   setup  clk   rise   0.100    0.1000   0.9909  1.000   1.1761  -185.2p FAIL
   liberty slow: smp_i[0]     hold   clk   rise   0.100    0.1000   0.5757  1.000   0.6742   -98.5p FAIL
   liberty slow: hresp        early  hclk  rise   0.100    0.0234   1.8082  0.950   1.3553  +362.5p FAIL
   liberty slow: hresp        late   hclk  rise   0.100    0.0234   1.8082  1.050   1.8629   +35.7p ok
   liberty slow: 100 figures, 65 beyond 10 ps or 2%, largest difference +362.5 ps (hresp early rise)

Every setup and hold figure misses on both revisions, and the model asks
for less than the block needs in both, by 16 to 185 ps on the final and by
16 to 174 ps on the base. It is
optimistic. The hold miss at ``beam_ready`` changed sign and grew from
+40 ps to -116 ps at the slow corner. The early clock-to-output figures
of outputs whose shortest path is much shorter than their longest
(``hresp``, ``hreadyout``) miss by up to 363 ps, because a top takes the
one late arc for both. That is optimistic for hold at the top.

By hand, the final's slow block was timed again at ideal clock and data
slews, the point at which OpenROAD wrote the model. The setup and hold
figures still missed (``beam_ready`` hold fall 0.5870 against 0.6937 ns,
setup rise 0.9909 against 1.1702 ns, ``smp_i[0]`` hold rise 0.5757 against
0.6646 ns). So the slew alone does not explain them. The late arc of
``hresp`` (1.8082 ns) then matched the block's derated figure (1.8025 ns)
within 6 ps, which suggests that OpenROAD's delay arcs already hold the
late derate and that the check applies it a second time to them. This was
not followed further.

The router's models kept
~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's models are optimistic where the router's were pessimistic in one
figure, so the router writes the models again (``flow/views_timing.tcl``
reads its routed database, and ``scripts/views.mk`` runs it with the router).
The check's reader keeps its new support for single-value tables. The
figures are those of the first models:

.. code-block:: text

   liberty slow: 100 figures, 0 beyond 10 ps or 2%, largest difference +4.0 ps (haddr[2] setup fall)    base
   check-views: PASS (slow, typ, fast)                                                                   base
   liberty slow: 100 figures, 1 beyond 10 ps or 2%, largest difference +40.0 ps (beam_ready hold fall)   final
   liberty typ: 100 figures, 1 beyond 10 ps or 2%, largest difference +25.1 ps (beam_ready hold fall)    final
   liberty fast: 100 figures, 1 beyond 10 ps or 2%, largest difference +13.1 ps (beam_ready hold fall)   final
   check-views: FAIL (liberty slow, liberty typ, liberty fast)                                           final

``make check-views-bad`` refused the moved pin and the changed arc on both
revisions. ``make check-views REV=final`` stays failed on the one figure
above: the final's models ask a top for up to 40 ps more hold at
``beam_ready`` than the block needs. That is safe for the chip but not
equal to the block's sign-off timing, and it is listed as open.

Not checked
-----------

The GDS and the netlist with supplies were only checked to exist. The check
compares the pins and not the obstructions of the abstract, and no top was
routed against it. It compares 25 of 200 ports at one table point each,
rising clock edges only, and neither pin capacitances nor slew and load
limits. The shift mode has no timing model, so its constraints were only
read back. The router's slow model of the final revision lowered the
``max_transition`` of ``clk`` to 0.25 ns, after a warning about reset-driven
paths into ``u_phase.coefficient_low_3[26]``. OpenROAD's models carry no
slew limits, and wrote no warning. Neither was compared with anything. The
insertion delays of the clock pins in OpenROAD's models were not checked,
and the reason for the setup and hold misses with these models was not
found.
