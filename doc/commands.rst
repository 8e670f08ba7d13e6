Commands and repository
=======================

Every target takes ``REV=base`` (the default), ``REV=final``, or for the
163.84 MHz grade ``REV=164-base`` or ``REV=164-final``, and builds into
``build/REV/``. ``build/`` holds every result and is never committed; you can
point it at a folder of your own with a link. Every result is rebuilt from
committed files, and a layout stage is redone when the content of its inputs
changes, not its date.

Continuous integration
----------------------

The test command, which CI (``.ci/run``) calls, is::

    make ci

It runs the model's tests once, and then four branches side by side. Each
revision of the 163.84 MHz grade, with half of the threads, runs sign-off
of its sources (lock, design, bench, mutants and coverage), the flow through
the spare cells and placement with scan stitching and its checks, the
equivalence check of the stitched netlist against the RTL, the floorplan
check and its bad-input case, early sign-off of the placed design, the
grade's own bench and sign-off of its ECO 2 sources (lock, design and
bench). Before the branches, every configuration's power window is
checked against its workload run, with the bad-input case. Each released revision runs sign-off of its sources and of its
ECO 1 sources (lock, design and bench); their layouts are held by the
release run. On a clean checkout it took 7 minutes 26 seconds (commit
63ae99f, ``make ci THREADS=8``, with no other run on the machine). With
the power window check it took 10 minutes 12 seconds (commit f61101e,
``.ci/run``, alone) and 13 minutes 38 seconds beside a release run (commit
6be7265).

Targets
-------


.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make sim``
     - The twelve bench runs in Verilator
   * - ``make place``
     - Synthesis to placement
   * - ``make signoff``
     - Every layout: the builds that several runs share first, in
       dependency order, then the ten sign-off runs (both ECO 1 layouts,
       both revisions, both grade revisions, both ECO 2 layouts and both
       revisions of the low-power spin) four at a time (``RELEASE_JOBS``),
       each by the targets below, after the power window check; then the
       spin's SRAM energy and idle power; last, the view checksums of
       release 3.1, with their lines shown.
       ``SIGNOFF_ARGS=--release`` runs the sign-off under the release bars
   * - ``make signoff-lp``
     - For ``REV=lp-base`` or ``lp-final``: the released layout of the same
       revision, then as ``make signoff-revision`` on the spin's patched
       sources (``make lp-src``, ``build/lp/src``), with the drop-in and
       spare checks among the own checks
   * - ``make sim-lp``, ``make picture-lp``
     - The spin's own bench (``tests/lp``) on ``LP_RTL``, both revisions;
       the routed picture with the idle gate and the spare gates ringed
   * - ``make check-sram-energy``, ``make check-idle-power``
     - The spin's SRAM clock-edge energy in the window against 11.95 mW,
       and its idle power in three states against 3.0 mW with the
       configuration phase beside it; ``check-sram-energy-limit-bad`` and
       ``check-idle-power-bad`` must refuse the released ECO 1 base
   * - ``make signoff-164``
     - For ``REV=164-base`` or ``164-final``: the released layout of the
       same revision, then as ``make signoff-revision``, with the drop-in
       check against that released layout among the own checks
   * - ``make sim-164``, ``make sim-grade164``
     - The released bench with its ECO 1 tests at 6.1035 ns, and the
       grade's own bench
   * - ``make signoff-revision``
     - The flow to GDS, the hand-off views, one whole sign-off run, then the
       project's own checks (scan flush, four-state reset, clock insertion,
       utilization, and for the final the match with the base's outline,
       pins and SRAMs)
   * - ``make signoff-eco1``
     - The released layout, the ECO 1 stage on it (``build/REV-eco1/``), its
       views, one whole sign-off run of ``signoff/feldspar_bf_eco1.toml``
       and the same own checks on the ECO layout
   * - ``make signoff-eco2``
     - For ``REV=164-base`` or ``164-final``: the ECO 2 stage on the grade's
       routed layout (``build/REV-eco2/``), its views, the proof of its
       reference netlist against the patched RTL, one whole sign-off run of
       ``signoff/feldspar_bf_eco2.toml`` and the own checks on the ECO layout
   * - ``make eco2-reference``, ``make equivalence-eco2-reference``
     - The reference netlist of sign-off's ``equiv`` (the grade's synthesized
       netlist with the ECO's logic added) and its proof against the patched
       RTL; ``equivalence-eco2-reference-bad`` must refuse a wrong one
   * - ``make sim-eco2``, ``make equivalence-eco2``, ``make picture-eco2``
     - The ECO 2 bench's thirteen runs on the patched copy of the grade's
       sources, the routed netlist proved equal to the patched RTL, and the
       picture with the used spares ringed
   * - ``make check-spares``, ``make spares-budget``
     - Every spare flop's clock, reset, scan enable and chain place; the
       stub budget of each region from a routed layout (``BUDGET_START=``)
   * - ``make sim-eco1``, ``make equivalence-eco1``, ``make picture-eco1``
     - The ECO's bench on the patched copy of the sources, its routed
       netlist proved equal to the patched RTL, and its picture with the new
       cells ringed
   * - ``make views``
     - GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in
       ``build/REV/views/``
   * - ``make check-views``
     - The views read back as a chip top reads them
   * - ``make check-release-sums``, ``make check-release-sums-bad``
     - The views of all ten builds against release 3.1's checksums in
       doc/release.rst (``BUILD_ROOT=`` another build folder); the same
       comparison given one changed checksum
   * - ``make check-power-window``, ``make check-power-window-bad``
     - Every configuration's power window against its workload run of the
       current sources; the same check given a window one period late
   * - ``make power-states``
     - Each layout's power in configuration, idle with ``CTRL.enable`` clear,
       the same with a sample held at the port, idle enabled with no frame,
       and streaming, in
       ``build/power/states/NAME/``, with the parasitics of the layout's
       sign-off run (``POWER_SIGNOFF``, ``build/signoff`` unless given);
       ``check-power-states-bad`` leaves half the nets out of the activity
   * - ``make sram-energy``
     - The SRAMs' clock-edge energy of the ECO 1, grade and spin layouts, counted
       by pin state, beside the analysis's weighting, streaming, configuring
       and idle (``check-sram-energy-bad`` is its bad-input case)
   * - ``make checks``
     - The project's own checks with their bad-input cases
   * - ``make synth-units``
     - The cell count of each unit
   * - ``make equivalence``
     - The stitched netlist proved equal to the RTL
   * - ``make picture-routed``
     - The routed layout picture in ``runs/``
   * - ``python3 model/error_budget.py``
     - The error budget of both revisions

Repository
----------

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``doc/``
     - The plan (the specification, with floorplan and clocking), the
       interface, the design review and the integration notes
   * - ``rtl/``
     - SystemVerilog, one module per file, both revisions
   * - ``designs/``
     - The design description of each revision, which selects it for the
       flow and the sign-off command
   * - ``model/``
     - Bit-exact reference model, double-precision reference, error budget
       and the generator of the test vectors in ``tests/cases/``
   * - ``tb/``
     - Self-checking top-level testbench (twelve runs)
   * - ``tests/``
     - Test vectors and the unit benches of the RTL
   * - ``constraints/``
     - One SDC for each mode, ``func`` and ``shift``
   * - ``flow/``
     - One layout script for each stage, with its settings
   * - ``tools/``
     - Everything that names the synthesis, layout, simulation and
       equivalence tools, with their versions
   * - ``signoff/``
     - Sign-off configuration (``-D rev=base`` or ``final``) and locked
       limits
   * - ``runs/``
     - Run table, run records and layout pictures
