Release 1.1 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran once in a clean checkout of
commit 3382a7f with an empty build folder. It rebuilt both revisions from
synthesis to GDS, made both ECO 1 layouts on them, wrote the views of all
four and signed each off under the release bars, followed by the project's
own checks. It took 95 minutes 40 seconds.

.. code-block:: text

   SIGNOFF PASS feldspar_bf_eco1-base: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 4 failed
   SIGNOFF PASS feldspar_bf_eco1-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 5 failed
   SIGNOFF PASS feldspar_bf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 4 failed
   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 5 failed
   Sign-off: 0 of 4 layouts failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Base ECO 1
     - Final ECO 1
   * - Setup slack, worst
     - +0.323 ns
     - +0.441 ns
     - +0.322 ns
     - +0.441 ns
   * - Hold slack, worst
     - +0.071 ns
     - +0.097 ns
     - +0.063 ns
     - +0.097 ns
   * - Power on the workload, typical corner
     - 33.03 mW
     - 34.07 mW
     - 33.04 mW
     - 34.09 mW

The revisions' routed DEFs equal those of 1.0 byte for byte, and their GDS
files those of ``runs/2026-12-21-gds-timestamps.rst``. The power of the
revisions lies 0.1% under 1.0's 33.07 and 34.12 mW. The layouts are the
same, and the only input of that figure that changed since 1.0 is the
testbench's workload run, which now begins with the placed reset-release
reads (tb/README.rst). The first attempt, at commit
a9a83d5, stopped at the ECOs' connection plan in the empty build folder
(``runs/2026-12-21-eco1.rst``) and was stopped by hand before its revisions'
runs ended.
