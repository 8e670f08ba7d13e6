Release 2.0 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran once in a clean checkout of
commit 2546c45 with an empty build folder (default of four threads). It
rebuilt both 1.x revisions from synthesis to GDS, made both ECO 1 layouts on
them, built both grade revisions from synthesis to GDS, wrote the views of
all six and signed each off under the release bars, followed by the
project's own checks. It took 141 minutes (8,437 s), beside other work on
the machine.

.. image:: feldspar_bf_164-final_routed.png
   :width: 500px
   :alt: Routed layout of the grade's final revision

The grade's final revision as routed in this run (its DEF equals that of
the development build of commit d96ff2e). The base's picture is in
``runs/2026-12-21-grade-signoff.rst``.

.. code-block:: text

   SIGNOFF PASS feldspar_bf_eco1-base: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 4 failed
   SIGNOFF PASS feldspar_bf_eco1-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 5 failed
   SIGNOFF PASS feldspar_bf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 4 failed
   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 5 failed
   SIGNOFF PASS feldspar_bf_164-base: 31 passed; not applicable: rebuilt, levels, faults
   Own checks: 0 of 5 failed
   SIGNOFF PASS feldspar_bf_164-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks: 0 of 6 failed
   Sign-off: 0 of 6 layouts failed

The grade
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade base
     - Grade final
   * - Setup slack, worst of every mode and corner
     - +0.104 ns
     - +0.205 ns
   * - Hold slack, worst
     - +0.045 ns
     - +0.044 ns
   * - Clock insertion, slow corner, worst pin (own check)
     - ``clk`` 1.917 ns, ``hclk`` 0.734 ns
     - ``clk`` 1.756 ns, ``hclk`` 0.720 ns
   * - Power on the workload, typical corner
     - 40.23 mW
     - 41.44 mW
   * - Static IR drop, worst rail
     - 0.15%
     - 0.14%
   * - Utilization before repair (own check)
     - 50.5%
     - 52.5%
   * - Synthesized cells, registers
     - 45,200, 7,170
     - 47,528, 7,354
   * - First-beam latency, frame period (bench)
     - 1,132, 1,024
     - 1,132, 1,024
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - RTL check points on random cycles
     - 835 of 23,433
     - 946 of 23,985

Every figure equals the development sign-off runs of
``runs/2026-12-21-grade-signoff.rst`` (at 56fa45f and 0e8d38a). The final's
development run passed 30 checks and this one 31, because that run wrote
its row of ``runs/signoff.csv`` (``--record``) and so had no record check
to pass. The drop-in check compared each grade layout with the
released layout of its revision built in the same run: die, core, 202
pins and 12 SRAMs equal. The final's survivor is the phase factor's
``product_valid`` without its reset, as before.

Unchanged 1.x builds
--------------------

The routed DEFs of the 1.x revisions equal 1.0's byte for byte (base
``4b336d36...``, final ``78980322...``). ``make check-release-sums
BUILD_ROOT=<release build>`` compared the views of the four 1.x builds with
doc/release.rst (release 1.1), and its bad-input target refused a changed
checksum:

.. code-block:: text

   release sums: 48 files compared, 0 differ
   check-release-sums-bad: the changed checksum was refused, as it must be

Their sign-off figures equal release 1.1's (setup +0.323/+0.441 ns and hold
+0.071/+0.097 ns for the revisions, +0.322/+0.441 and +0.063/+0.097 ns for
the ECOs).

Not run in this run
-------------------

The view read-back check (``make check-views``) is not part of ``make
signoff``. It ran afterwards on the release build, with the same figures as
in the development build: the grade final passed at every corner (largest
difference +10.3 ps, 1.0%, ``haddr[2]`` setup at the slow corner), and the
grade base failed at the typical corner only:

.. code-block:: text

   liberty typ: haddr[2]     setup  hclk  rise   0.097    0.0966   0.5473  1.000   0.5357   +11.6p FAIL
   check-views: FAIL (liberty typ)

Metal fill and density were not run.
