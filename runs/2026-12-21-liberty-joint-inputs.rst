Timing models with inputs timed one at a time
=============================================

The final's hand-off models of release 1.0 asked for 40.0, 25.1 and 13.1 ps
more hold at ``beam_ready`` (clock ``clk``, falling input) than the block
timed flat in OpenROAD, the sign-off timer, at the slow, typical and fast
corners, so ``make check-views REV=final`` failed on that figure
(``runs/2026-12-20-views.rst``). The earlier record put it down to the
conditional arcs of an ``sg13g2_a22oi_1``. That was not the cause.

Cause
-----

The path from a falling ``beam_ready`` to ``u_beam_out.frame_exp[0]/D`` was
timed in the router and in OpenROAD with the same libraries, SPEF and
constraints, stage by stage. Every stage agreed within 0.1 ps except the arc
B2 falling to Y rising of ``_60899_`` (``sg13g2_a22oi_1``). Both timers chose
the same conditional arc (``!A1*A2``, 0.1423 ns from the table at the slow
corner). The router then subtracted 0.0349 ns of delay and 0.0241 ns of
slew for inputs that switch together, because input A1 of that cell is an
inverted copy of B2's net through a buffer and an inverter. With the early
derate of 0.95 that gives 0.1021 ns against OpenROAD's 0.1353 ns, and the
faster edge takes another 7 ps off the next inverter.

OpenROAD times each input of a gate alone, as the cells' tables are
characterized, so the model carried an effect that sign-off never applies.

Fix
---

The models are now written with the router's joint-input model off
(``before_timing_model`` in ``tools/layout_hooks.tcl``, called by
``flow/views_timing.tcl``; commits 5f92053 and 88a2580). Tolerance, check,
design and database are unchanged. ``make views`` and ``make check-views``
ran again on both released layouts (their routed DEFs unchanged):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``beam_ready`` hold fall, model against block, slow / typ / fast
     - Largest difference, slow / typ / fast
     - Verdict
   * - base
     - -0.1 / +0.1 / +0.1 ps
     - +4.0 / +3.7 / +2.7 ps (``haddr[2]`` setup, fall)
     - PASS
   * - final
     - +0.2 / -0.1 / +0.0 ps (was +40.0 / +25.1 / +13.1)
     - +4.7 / +4.0 / +2.6 ps (``haddr[2]`` setup, fall)
     - PASS

``make check-views-bad`` still refused the moved pin and the 0.1 ns arc on
both revisions with the new models:

.. code-block:: text

   check-views: FAIL (pins, liberty typ)
   check-views-bad: the check refused the moved pin and the changed arc, as it must

Side effects that the check does not compare
--------------------------------------------

The models' minimum period of ``clk`` fell by 0.12 to 0.51 ns and now equals
OpenROAD's ``report_clock_min_period`` within 0.5 ps. The 1.0 models were
pessimistic there too:

.. list-table::
   :header-rows: 1

   * - Revision
     - 1.0 model, slow / typ / fast (ns)
     - 1.1 model
     - OpenROAD
   * - base
     - 7.006 / 4.440 / 2.973
     - 6.887 / 4.129 / 2.785
     - 6.886 / 4.129 / 2.785
   * - final
     - 7.318 / 4.592 / 3.034
     - 6.808 / 4.217 / 2.818
     - 6.808 / 4.216 / 2.818

The final's slow model also lost a ``max_transition`` of 0.25 ns on ``clk``,
which the router had written from its own joint-input warning about resets.
It now has the library's 2.50 ns, as the base's has. The sign-off timer
models no such effect either. The read-back check compares neither the
minimum period nor slew limits, which is why the 1.0 excess went unseen;
that remains a gap of the check.
