Release 2.3
===========

Release 2.3 signs off the same eight layouts as 2.2 with the power window:
every configuration's power and IR checks now take the steady state of the
workload run (``runs/2026-12-22-power-window.rst``). No layout changed.

Run
---

``make signoff SIGNOFF_ARGS="--release -j 2"`` ran once in a clean clone of
commit 0b4cbf6 with an empty build folder (``/var/cache/feldspar-rel23``
behind ``build``), from 01:33 to 03:10, 5,867 s in all. Two threads a run
instead of 2.2's three left room for scratch builds of the clock trials and the CI
run on the machine, so the run took 98 minutes against 2.2's 58.

* 01:33 to 01:36: the shared builds, then the power window of every
  configuration against its workload run (8 of 8 equal).
* 01:36 to 02:18: the four 1.x sign-off runs side by side.
* 02:14 to 03:10: the two grade and the two ECO 2 runs side by side, and
  release 2.0's grade views rebuilt from a clean copy of 2546c45 (ended
  03:04).

The last lines of the run, with the ``same`` lines of the checksum
comparisons left out:

.. code-block:: text

   Sign-off: 0 of 8 layouts failed
   release sums: 48 files compared, 0 differ
   release sums: 48 files compared, 0 differ
   release sums: 24 files compared, 0 differ
   Release 2.0 grade views rebuilt from 2546c45: exit status 0
   Power window of every configuration against the bench's run: exit status 0
   exit 0 after 5867 s

The comparisons are release 1.1's 48 view files of the four 1.x builds,
release 2.1's 48 of the grade and ECO 2 builds, and release 2.0's 24 grade
views rebuilt from its commit. Every routed DEF equals the 2.1 and 2.2
release builds' (base ``4b336d36...``, final ``78980322...``, ECO 1 base
``34b456d0...``, ECO 1 final ``b54efbf9...``, grade base ``bff8133b...``,
grade final ``02700bd2...``, ECO 2 base ``c77c8c30...``, ECO 2 final
``88ec1764...``). Both ECO 2 reference proofs ended ``Verdict: EQUIVALENT``
before their sign-off runs.

Each layout's power check printed its window, for example::

    PASS  power        4 of 4 items passed, 1610 s
            note: activity is counted from 186346 to 251777 ns of the run's 262562
    PASS  power        4 of 4 items passed, 1771 s
            note: activity is counted from 160935 to 216524 ns of the run's 225729

.. image:: feldspar_bf_eco1_final_power.png
   :width: 354px
   :alt: Streaming power density of the ECO 1 final

The ECO 1 final's streaming power density, from the windowed run
(``runs/2026-12-22-power-window.rst``); its routed layout is 1.1's.

Verdicts and figures
--------------------

Every run was under the release bars (``"release": true`` in each
``report.json``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Own checks failed
     - Setup, hold (ns)
     - Streaming power (mW)
     - Static IR drop
     - Mutants, all and control
   * - ``feldspar_bf-base``
     - PASS, 30 passed, 4 not applicable
     - 0 of 4
     - +0.323, +0.071
     - 84.40
     - 0.160%
     - 30/30, 20/20
   * - ``feldspar_bf-final``
     - PASS, 30 passed, 4 not applicable
     - 0 of 5
     - +0.441, +0.097
     - 87.51
     - 0.214%
     - 30/30, 20/20
   * - ``feldspar_bf_eco1-base``
     - PASS, 31 passed
     - 0 of 4
     - +0.322, +0.063
     - 84.41
     - 0.160%
     - 30/30, 20/20
   * - ``feldspar_bf_eco1-final``
     - PASS, 31 passed
     - 0 of 5
     - +0.441, +0.097
     - 87.53
     - 0.214%
     - 30/30, 20/20
   * - ``feldspar_bf_164-base``
     - PASS, 31 passed
     - 0 of 6
     - +0.396, +0.043
     - 104.08
     - 0.157%
     - 30/30, 20/20
   * - ``feldspar_bf_164-final``
     - PASS, 31 passed
     - 0 of 7
     - +0.078, +0.060
     - 108.21
     - 0.170%
     - 29/30, 20/20
   * - ``feldspar_bf_eco2-base``
     - PASS, 31 passed
     - 0 of 6
     - +0.396, +0.044
     - 104.08
     - 0.157%
     - 30/30, 20/20
   * - ``feldspar_bf_eco2-final``
     - PASS, 31 passed
     - 0 of 7
     - +0.078, +0.060
     - 108.21
     - 0.170%
     - 30/30, 20/20

The not applicable checks are ``rebuilt``, ``levels`` and ``faults`` in
every run, and ``frozen`` in the 1.0 layouts. Latency is 1,126 cycles in
the 1.x layouts and 1,132 in the grade and ECO 2, throughput 1,024 cycles
per frame in all. DRC, LVS and antennas are clean in all. The power and
drop equal the windowed ``--only power,ir`` runs of 47692bf to the last
digit shown; every other figure equals release 2.2's. The ECO 2 layouts
catch 30 of 30 mutants: their bench's ``unfocused`` run has caught 2.2's
survivor since 5ba555b. The grade final's survivor, the phase factor's
``product_valid`` without reset, stays as in 2.0 to 2.2.

Not run
-------

No whole development sign-off of each layout came before this release run.
The layouts did not change, and the window changes only the power and IR
checks, which ran for all eight with ``--only power,ir`` and ``--record``
at 47692bf. CI passed on a clean clone of 6be7265 in 818 s
(``.ci/run``, beside the release run), whose commits after 0b4cbf6 change
documents and the project's own power scripts, none of which a sign-off
configuration reads.
