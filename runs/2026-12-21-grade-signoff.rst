Sign-off of the 163.84 MHz grade
================================

Both revisions of the grade were signed off on the layouts of commit
d96ff2e (``runs/2026-12-21-grade-layout.rst``, second run) with ``make
signoff-164 REV=164-base`` and ``REV=164-final``: the released layout of the
same revision (which rebuilt byte for byte, base ``4b336d36...`` and final
``78980322...``), the views, one whole sign-off run of
``signoff/feldspar_bf_164.toml`` and the project's own checks.

.. image:: feldspar_bf_164-base_routed.png
   :width: 500px
   :alt: Routed layout of the grade's base revision

Runs
----

The base's first run, at commit 0e8d38a, passed 30 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for the new name yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for feldspar_bf_164-base: run once with --record, and commit it
   SIGNOFF FAIL feldspar_bf_164-base (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A run of the figures' checks alone with ``--record`` wrote the base's row
(698fa62), and the final's first run wrote its own (``--record``, at
0e8d38a). The base then ran again in whole at 56fa45f.

.. code-block:: text

   SIGNOFF PASS feldspar_bf_164-final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feldspar_bf_164-base: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, worst (``func``, slow)
     - +0.104 ns
     - +0.205 ns
   * - Hold slack, worst (``shift``, fast)
     - +0.045 ns
     - +0.044 ns
   * - Clock skew, port skew
     - 0.291 ns, 0.115 ns
     - 0.184 ns, 0.097 ns
   * - Synthesized cells, registers
     - 45,200, 7,170
     - 47,528, 7,354
   * - Cell area, utilization of the core with the SRAMs
     - 907,385 um2, 64.7%
     - 939,055 um2, 66.1%
   * - Wire length
     - 2,542,460 um
     - 2,678,752 um
   * - Workload power, typical
     - 40.23 mW
     - 41.44 mW
   * - Static IR drop, worst rail
     - 0.15%
     - 0.14%
   * - DRC, LVS, antennas, router markers
     - none
     - none
   * - Bench: frames, first-beam latency
     - 1,024 cycles, 1,132 cycles
     - 1,024 cycles, 1,132 cycles
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Frozen against the released layout
     - ports, pins, pin order, outline unchanged
     - the same

The final's surviving mutant removes the reset of ``product_valid``, the
valid bit of the phase factor's new stage. It changes nothing at the ports:
``rst_n`` reaches the stage through the two-flop synchronizer, so the
internal reset lasts at least two ``clk`` edges, and during them the stage
before is reset and the stage advances, which loads 0 into the flop before
the reset ends. The sign-off's proof did not settle it within its time. It
is listed, not tested, because no input sequence shows it.

The rtl check rests 835 of the base's 23,433 and 946 of the final's
23,985 compare points, the calibration product's partial products among
them, on 20,000 random cycles rather than a proof, as in 1.x.

Own checks
----------

.. code-block:: text

   base:  scan: chain 0 expects 1010 flops ... chain 6 expects 1009 flops, chain 7 expects 103 flops
          scan: both clocks: 0 mismatches; clk alone: 0 mismatches; hclk alone: 0 mismatches
          xprop: 159 clk and 57 hclk edges checked, 0 unknown outputs   (RTL and netlist)
          clk    7079 pins: worst 1.917 ns, mean 1.731 ns, least 1.361 ns at u_corner_turn.u_bank_a1.u_macro/A_CLK
          hclk    103 pins: worst 0.734 ns
          before repair: 822691 um2 of cells, 50.5% of the placeable area
          match: die, core, 202 pins and 12 SRAMs are equal   (against the released base)
   final: scan: chains 0 to 5 expect 1036 flops, chain 6 1035, chain 7 103; 0 mismatches
          xprop: 159 clk and 57 hclk edges checked, 0 unknown outputs   (RTL and netlist)
          clk    7263 pins: worst 1.756 ns, mean 1.667 ns, least 1.282 ns at u_cal.u_bank2.u_macro/A_CLK
          hclk    103 pins: worst 0.720 ns
          before repair: 854492 um2 of cells, 52.5% of the placeable area
          match: die, core, 202 pins and 12 SRAMs are equal   (against the released final, and against the grade's base)

``make check-dropin-bad`` and ``make check-match-bad`` refused a copy of
the final's layout with one pin and one SRAM moved, as they must.

Views
-----

``make check-views`` passed on the final at every corner (largest
difference 10.3 ps, 1.0%, ``haddr[2]`` setup at the slow corner, under the
2% limit; this record first gave the fast corner's 7.6 ps as the largest,
corrected after the release run's check gave the same three figures). On the base it failed at the typical
corner:

.. code-block:: text

   liberty typ: haddr[2]     setup  hclk  rise   0.097    0.0966   0.5473  1.000   0.5357   +11.6p FAIL
   liberty typ: 100 figures, 1 beyond 10 ps or 2%, largest difference +11.6 ps (haddr[2] setup rise)

A rewrite of the model in a scratch folder traced it: the model writer
times each input's setup with the other inputs at their slew limit, about
2.5 ns, and the block's own timing gives them none. Timed with the other
inputs at 2.5 ns, the block gives 0.5472 ns, within 0.1 ps of the model.
The ``haddr`` inputs share gates on their way to the slave's clock gate, so
their models ask up to 14 ps more setup than the block needs (``haddr[6]``
+13.9 ps, not among the 25 ports that the check samples). The model errs
on the safe side, but the check's limit stands, and the item is open.
``make check-views-bad`` refused a LEF with one pin moved and a model with
one setup arc 0.1 ns late on both revisions, as it must. Metal fill and
the density rules were not run.

Stricter antenna deck
---------------------

The kit's antenna deck in the stricter form of
``runs/2026-12-20-strict-antenna.rst`` ran once on each grade revision's
merged GDS of the layouts of d96ff2e (base ``40b1a27b...``, final
``41339822...``), side by side, in 30 and 32 minutes. Both reports list 31
rules and no marker:

.. code-block:: text

   164-base:  31 categories, 0 items, exit 0
   164-final: 31 categories, 0 items, exit 0

The report path must be absolute, because the deck resolves it from the
GDS file's folder. The first attempt gave a relative one, and the deck
then failed to write its report with an error but still exited 0, so the
counts above are read from the report files themselves.
