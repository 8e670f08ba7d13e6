Release 3.0
===========

Release 3.0 adds the low-power spin of the 139.264 MHz product
(``signoff/feldspar_bf_lp.toml``, runs ``feldspar_bf_lp-base`` and
``feldspar_bf_lp-final``) to the eight released layouts, which did not
change.

Run
---

``make signoff SIGNOFF_ARGS="--release -j 3"`` ran once in a clean clone of
commit 8efac7f with an empty build folder (``/var/cache/feldspar-rel30``
behind ``build``), from 11:30 to 12:55, 5,080 s in all, exit status 0.
The commits after 8efac7f change CI's make rules and the docs alone; no
source, constraint, flow script or configuration of a layout.

The run's summary lines, with the ``same`` lines of the checksum
comparisons left out:

.. code-block:: text

   Sign-off of lp-base: exit status 0
   Sign-off of lp-final: exit status 0
   Sign-off: 0 of 10 layouts failed
   release sums: 48 files compared, 0 differ      (release 1.1, four 1.x builds)
   release sums: 48 files compared, 0 differ      (release 2.1, grade and ECO 2)
   release sums: 8 files compared, 0 differ       (release 2.3 routed DEFs)
   release sums: 24 files compared, 0 differ      (release 2.0 grade views)
   Release 2.0 grade views rebuilt from 2546c45: exit status 0
   Power window of every configuration against the bench's run: exit status 0
   SRAM clock-edge energy of the low-power spin against its limit: exit status 0
   Idle power of the low-power spin against its limit: exit status 0
   rc=0 secs=5080

Sign-off verdicts, from each run's log:

.. code-block:: text

   SIGNOFF PASS feldspar_bf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco1-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco1-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_164-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_164-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco2-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco2-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_lp-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_lp-final: 31 passed; not applicable: rebuilt, levels, faults

Own checks: 0 of 4 and 0 of 5 failed (base, final and their ECO 1), 0 of 6
and 0 of 7 (grade and ECO 2), 0 of 6 and 0 of 7 (spin; the final's include
``MATCH PASS`` against the released final and between the spin's two
layouts, and the spare flop check, 96 spare flops, 0 faults). Both ECO 2
reference proofs ended ``Verdict: EQUIVALENT``.

The spin's project checks printed:

.. code-block:: text

   power-window: 0 of 10 layouts failed
   sram-energy: feldspar_bf_lp-base stream: 11.904 mW counted against 11.950 mW: PASS
   sram-energy: feldspar_bf_lp-final stream: 11.904 mW counted against 11.950 mW: PASS
   check-sram-energy-limit-bad: PASS, the released SRAM energy was refused (12.367 mW)
   power-states: feldspar_bf_lp-base: config 3.208 mW; idle off 1.247, held 1.248, on 1.248 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-final: config 3.264 mW; idle off 1.329, held 1.331, on 1.331 mW against 3.000 mW: PASS
   check-idle-power-bad: PASS, the released layout's idle power was refused (10.800 mW)

The spin's routed DEFs (``sha256sum``):

.. code-block:: text

   8749a53fe6cf6e943a307979d045152f9b94a9487294feed1c3086749d387935  lp-base/final/feldspar_bf.def
   063bf1a1ad63e960e47c4bb69426b95a644bd30c23e12d689990952374cce01c  lp-final/final/feldspar_bf.def

Figures
-------

From each run's ``report.json``. Every figure of the spin equals the
development run of ``runs/2026-12-22-lp-spin.rst`` to the last digit, and
the tree builder printed the same skews (162.7 and 209.1 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - Latency (cycles)
     - IR drop
     - ``power_mw``, ``macro_power_mw`` (mW)
     - Mutants, control
   * - Base, final
     - +0.323, +0.071; +0.441, +0.097
     - 1,126
     - 0.160%; 0.214%
     - 84.397, 12.513; 87.511, 12.525
     - 100%, 100%
   * - ECO 1 base, final
     - +0.322, +0.063; +0.441, +0.097
     - 1,126
     - 0.160%; 0.214%
     - 84.411, 12.513; 87.530, 12.525
     - 100%, 100%
   * - Grade base, final
     - +0.396, +0.043; +0.078, +0.060
     - 1,132
     - 0.157%; 0.170%
     - 104.081, 14.681; 108.212, 14.685
     - 100%, 96.7% (29/30); 100% control
   * - ECO 2 base, final
     - +0.396, +0.044; +0.078, +0.060
     - 1,132
     - 0.157%; 0.170%
     - 104.085, 14.681; 108.213, 14.685
     - 100%, 100%
   * - Spin base, final
     - +0.184, +0.020; +0.633, +0.030
     - 1,126
     - 0.143%; 0.138%
     - 81.046, 13.479; 84.777, 13.495
     - 29/30 and 19/20 control in each

Outside the SRAMs the spin draws 67.567 mW (base, bound 68.2) and 71.282 mW
(final, bound 72.3).

.. image:: feldspar_bf_lp-final_routed.png
   :width: 500px
   :alt: Routed layout of the spin's final

The spin's final as routed in the development run (the release run's DEF
has its checksum above; the picture was not drawn again).

CI
--

CI failed on a clean clone of 5ff315b (1,934 s): two spin branches built
one bench folder at once. 8efac7f gave each branch its own revision, but
its rule named the revision through a variable set after the CI rules are
read, so on a clean clone of 8efac7f both spin branches stopped with "No
rule to make target 'sim-lp-'" (654 s). cf47e9c names the revision from
``REV``; CI passed on a clean clone of cf47e9c in 768 s, alone on the
machine.

Not run
-------

* No picture of the release run's layouts was drawn; the committed pictures
  are the development run's.
* The repair-buffer trial was not taken (doc/plan.rst).
