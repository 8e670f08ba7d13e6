Release 2.2
===========

Release 2.2 signs off the ECO 2 final, which release 2.1 left open on one
item of ``equiv``, without touching any layout. The ECO 2 layouts now
take a reference netlist made from the grade's own synthesis
(``runs/2026-12-21-eco2-reference.rst``). The other six layouts are those
of 2.1.

Run
---

``make signoff SIGNOFF_ARGS="--release -j 3"`` ran once in a clean clone
of commit 0025d1a with an empty build folder (``/var/cache/feldspar-rel22``
behind ``build``), from 22:25 to 23:23, 3,479 s in all:

* 22:25 to 22:29: the shared builds, in dependency order (the 1.x
  revisions to their views, the source copies, both ECO 1 layouts and
  their syntheses, both grade revisions, both ECO 2 layouts and their
  reference netlists).
* 22:29 to 22:53: the four 1.x sign-off runs side by side, three threads
  each.
* 22:53 to 23:23: the two grade and the two ECO 2 runs side by side, and
  from 23:17 release 2.0's grade views rebuilt from a clean copy of
  2546c45.

The last lines of the run:

.. code-block:: text

   Sign-off: 0 of 8 layouts failed
   release sums: Release 1.1, Base, against build/base/views
   release sums: Release 1.1, Final, against build/final/views
   release sums: Release 1.1, Base ECO 1, against build/base-eco1/views
   release sums: Release 1.1, Final ECO 1, against build/final-eco1/views
   release sums: 48 files compared, 0 differ
   release sums: Release 2.1, Grade base, against build/164-base/views
   release sums: Release 2.1, Grade final, against build/164-final/views
   release sums: Release 2.1, ECO 2 base, against build/164-base-eco2/views
   release sums: Release 2.1, ECO 2 final, against build/164-final-eco2/views
   release sums: 48 files compared, 0 differ
   release sums: Release 2.0, Grade base, against build/release/2.0/src/build/164-base/views
   release sums: Release 2.0, Grade final, against build/release/2.0/src/build/164-final/views
   release sums: 24 files compared, 0 differ
   Release 2.0 grade views rebuilt from 2546c45: exit status 0
   exit 0 after 3479 s at 2026-12-21T23:23:26Z

The run itself printed every comparison, file by file (the ``same`` lines
are left out above). Each routed DEF equals the 2.1 release build's
(grade base ``bff8133b...``, grade final ``02700bd2...``, ECO 2 base
``c77c8c30...``, ECO 2 final ``88ec1764...``, base ``4b336d36...``, final
``78980322...``).

.. image:: feldspar_bf_eco2_final_routed.png
   :width: 400px
   :alt: Routed ECO 2 final

The ECO 2 final, whose routed DEF equals 2.1's, so its picture of 2.1
stands (the used spares ringed).

Verdicts and figures
--------------------

Every run was under the release bars (``"release": true`` in each
``report.json``), from ``build/signoff/NAME/report.json`` and
``build/release/LAYOUT.log`` of the run:

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Own checks failed
     - Setup, hold (ns)
     - Power (mW)
     - Static IR drop
     - Mutants, all and control
   * - ``feldspar_bf-base``
     - PASS, 30 passed, 4 not applicable
     - 0 of 4
     - +0.323, +0.071
     - 33.03
     - 0.11%
     - 30/30, 20/20
   * - ``feldspar_bf-final``
     - PASS, 30 passed, 4 not applicable
     - 0 of 5
     - +0.441, +0.097
     - 34.07
     - 0.09%
     - 30/30, 20/20
   * - ``feldspar_bf_eco1-base``
     - PASS, 31 passed
     - 0 of 4
     - +0.322, +0.063
     - 33.04
     - 0.11%
     - 30/30, 20/20
   * - ``feldspar_bf_eco1-final``
     - PASS, 31 passed
     - 0 of 5
     - +0.441, +0.097
     - 34.09
     - 0.09%
     - 30/30, 20/20
   * - ``feldspar_bf_164-base``
     - PASS, 31 passed
     - 0 of 6
     - +0.396, +0.043
     - 41.29
     - 0.10%
     - 30/30, 20/20
   * - ``feldspar_bf_164-final``
     - PASS, 31 passed
     - 0 of 7
     - +0.078, +0.060
     - 42.59
     - 0.12%
     - 29/30, 20/20
   * - ``feldspar_bf_eco2-base``
     - PASS, 31 passed
     - 0 of 6
     - +0.396, +0.044
     - 41.30
     - 0.10%
     - 29/30, 20/20
   * - ``feldspar_bf_eco2-final``
     - PASS, 31 passed
     - 0 of 7
     - +0.078, +0.060
     - 42.59
     - 0.12%
     - 29/30, 20/20

The not applicable checks are ``frozen`` (the 1.0 layouts have no start),
``rebuilt``, ``levels`` and ``faults`` in every run. Latency is 1,126
cycles in the 1.x layouts and 1,132 in the grade and ECO 2, throughput
1,024 cycles per frame in all. DRC, LVS and antennas are clean in all.

The ECO 2 reference proof ran inside each ECO 2 make before its sign-off
run:

.. code-block:: text

   [2026-12-21 22:54:38.634] [info] [eqcheck] Verdict: EQUIVALENT (exit 0) ...   (ECO 2 base)
   [2026-12-21 22:54:39.306] [info] [eqcheck] Verdict: EQUIVALENT (exit 0) ...   (ECO 2 final)

and sign-off's ``equiv`` then passed on both (``PASS equiv 6 of 6 items
passed``), with the ECO 2 final's 88 registers of 2.1 decided.

Mutant survivors
----------------

The grade final's survivor is the phase factor's ``product_valid``
without reset, as in 2.0 and 2.1. It changes nothing at the ports.

The ECO 2 runs each leave one survivor, the same change in both
revisions (number 9 in the base's draw, 29 in the final's):

.. code-block:: text

   survivor 9 (all): .../eco2/src/rtl/calibration_input.sv:289: u_cal.input_remaining[3] stuck at 1
   in 'input_remaining - 10'd1', in the logic of u_cal.remaining_next

With bit 3 held at 1 the frame's sample count never reaches 0, so the
block keeps a frame open after its last sample. Only the ``enable`` run
sees that, and it stands in the ECO 2 configuration's extra bench, which
sign-off does not count at a release. The development runs, which count
the extra bench, caught it (30/30). Release 2.1 had the same survivor in
both ECO 2 layouts (29/30), and its ECO 2 record said only that the enable
run catches the thirtieth mutant.

The ECO 2 bench's ``unfocused`` run, one of the twelve that the release
counts, now ends by clearing ``CTRL.enable`` with no frame open and holding
``smp_ready`` low for 2,000 ``clk`` cycles (``eco/eco2/bench.patch``, after
this release's commit). With the mutant written into a copy of the patched
RTL that run fails (``smp_ready is high while CTRL.enable is 0 and no frame
is open``) and the enable run fails as before, and both pass on the patched
RTL. The 13 runs of ``make sim-eco2`` pass on both revisions.

Both ECO 2 layouts then had a whole sign-off run under the release bars
with the changed bench, ``make signoff-eco2 REV=164-base`` and
``REV=164-final`` with ``SIGNOFF_ARGS="--release -j 4"`` at 5ba555b, side
by side in the development build:

.. code-block:: text

   SIGNOFF PASS feldspar_bf_eco2-base: 31 passed; not applicable: rebuilt, levels, faults
   mutants | all | 100 % (at least 85), 30 of 30 caught
   9,all,caught,"test=unfocused,period_ns=6.1035,cases=cases", ... u_cal.input_remaining[3] stuck at 1 ...
   SIGNOFF PASS feldspar_bf_eco2-final: 31 passed; not applicable: rebuilt, levels, faults
   mutants | all | 100 % (at least 85), 30 of 30 caught
   29,all,caught,"test=unfocused,period_ns=6.1035,cases=cases", ... u_cal.input_remaining[3] stuck at 1 ...

The reference proofs ended EQUIVALENT and the own checks failed 0 of 6 and
0 of 7. Setup and hold are as above. This is after the release commit, so
release 2.2's own run keeps its 29 of 30.

Development runs before the release
-----------------------------------

Each layout had a whole development sign-off run before this release run:

.. list-table::
   :header-rows: 1

   * - Layouts
     - Development run
   * - Base, final
     - Commits 9956b7e and 7a78801 (``runs/2026-12-20-signoff.rst``,
       ``runs/2026-12-20-final-first-route.rst``)
   * - ECO 1 base, ECO 1 final
     - Commit 4a7c8a9 (``runs/2026-12-21-eco1.rst``)
   * - Grade base, grade final
     - Commit 421ec8f (``runs/2026-12-21-spares.rst``)
   * - ECO 2 base, ECO 2 final
     - Commit f70d656, with the new reference
       (``runs/2026-12-21-eco2-reference.rst``)

The first six are the same layouts since those runs: their routed DEFs
equal the 2.1 release build's, and their views equal release 1.1's and
2.1's checksums in this run. The stricter antenna deck ran on every one of
the eight GDS files before (``runs/2026-12-20-strict-antenna.rst``,
``runs/2026-12-21-grade-signoff.rst``, ``runs/2026-12-21-release-2.1.rst``),
and the GDS files of this run equal those checksums, so it was not run
again.

CI
--

``make ci THREADS=8`` passed in 630 s on a clean clone of a5e6fb7, beside
the two ECO 2 development runs, with the ECO 2 reference proof and its bad
twin in both grade branches. With the changed ECO 2 bench it passed again
in 597 s on a clean clone of e7e1a0f, alone on the machine.
