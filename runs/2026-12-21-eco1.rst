ECO 1 on both released layouts
==============================

ECO 1 adds ``STATUS.calibration_saturation`` (doc/interface.rst) to the
released base and final layouts of commit 48f8454 as one stage on each
routed database (doc/plan.rst, ECO 1). The released layouts were rebuilt
from committed files first, and their routed DEFs equal the released ones
byte for byte (base ``4b336d36...``, final ``78980322...``).

Connection plan
---------------

``flow/eco1_plan.py`` found every tap by simulating the released netlist.
Its whole log for each revision (``build/REV-eco1/plan.log``, rebuilt by
``make eco1-plan REV=...``) reads:

.. code-block:: text

   build/base/final/feldspar_bf.v: 127977 instances, base revision
   saturation pos_i: _20448_ (inverted, 6 loads, 2 candidates)
   saturation neg_i: _20444_ (inverted, 3 loads, 2 candidates)
   saturation pos_q: _20577_ (inverted, 6 loads, 3 candidates)
   saturation neg_q: _20570_ (inverted, 4 loads, 3 candidates)
   stage enable: _01275_
   write data bit 2: net8890 (4 loads)
   clear strobe _25674_ _00805_ net3336 from _74855_
   STATUS read decode: _00768_ _00886_ _01317_ (of 46 nets that the read implies)
   clock leaf: clknet_leaf_60_clk (7 loads, 283 um from the rounding stage)
   reset: net5762 (6 loads, 16 um from the rounding stage)
   scan enable: net2775 (4 loads, 444 um from the rounding stage)
   chain 1 takes the register between u_cal.product_i_5[15]$_DFF_P_ and u_cal.input_remaining[0]$_DFF_PP0_ (0 um)
   chain 1 hands its last flop u_row_fft.u_stage_a.g_slot[6].word_i[5]$_DFF_P_ to the head of chain 6
   chain 1 leaves through output7402
   chain 0: 970 flops
   chain 1: 970 flops
   chain 2: 970 flops
   chain 3: 970 flops
   chain 4: 970 flops
   chain 5: 970 flops
   chain 6: 970 flops
   chain 7: 103 flops
   wrote build/base-eco1/plan.tcl and build/base-eco1/scan_chains.tsv

   build/final/final/feldspar_bf.v: 130517 instances, final revision
   saturation pos_i: _02169_ (inverted, 7 loads, 1 candidates)
   saturation neg_i: _02177_ (true, 7 loads, 1 candidates)
   saturation pos_q: _02227_ (inverted, 7 loads, 1 candidates)
   saturation neg_q: _02231_ (true, 7 loads, 1 candidates)
   stage enable: _00823_
   write data bit 2: net9126 (6 loads)
   clear strobe _09829_ net3426 _00629_ from _51236_
   STATUS read decode: net9497 _09891_ _00594_ (of 48 nets that the read implies)
   clock leaf: clknet_leaf_108_clk (7 loads, 103 um from the rounding stage)
   reset: net6035 (6 loads, 170 um from the rounding stage)
   scan enable: scan_en (1 loads, 757 um from the rounding stage)
   chain 2 takes the register between u_cal.product_i_6[15]$_DFF_P_ and u_cal.product_i_6[12]$_DFF_P_ (0 um)
   chain 0: 997 flops
   chain 1: 996 flops
   chain 2: 997 flops
   chain 3: 996 flops
   chain 4: 996 flops
   chain 5: 996 flops
   chain 6: 996 flops
   chain 7: 103 flops
   wrote build/final-eco1/plan.tcl and build/final-eco1/scan_chains.tsv

Every net of the final's scan enable tree drives 8 loads, so the final's
flop takes its scan enable from a new buffer beside the port's input
buffer.

Layout stage
------------

``flow/eco1.tcl`` took 11 s per revision at 4 threads. Each new cell went
into the nearest run of fill, within 9 um of its target (29 um for the
base's flop, the widest cell):

.. code-block:: text

   ECO 1: 9 new cells, 29 nets with new or moved pins                      (base)
   ECO 1: eco1_set at (372.00, 653.94), 3.7 um from its target, 2 fill cells out
   ECO 1: u_ahb.u_registers.status_calibration_saturation$_DFFE_PP0P_ at (371.04, 635.04), 28.9 um from its target, 5 fill cells out
   ECO 1: 10 new cells, 27 nets with new or moved pins                     (final)

The detailed router first left 5 Metal2 shorts in the base and cleared them
in its next pass; the final routed clean at once. No antenna violation, no
wiring fault, and the rows were filled again with 15 (base) and 23 (final)
fill cells. A second run of the stage gave the same DEF byte for byte.

``make picture-eco1`` rings the new cells in the routed pictures
``runs/feldspar_bf_eco1_base_routed.png`` and
``runs/feldspar_bf_eco1_final_routed.png``: the set logic and the flop by
the calibration stage's rounding flops in the west band, the clear gate by
the register file and the read gates by the bridge's read data register
near the north edge, and in the final the scan enable buffer at the south
edge.

.. image:: feldspar_bf_eco1_base_routed.png
   :width: 500px
   :alt: Routed base ECO 1 with the new cells ringed

The frozen check of the sign-off command against the released DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   base:  cells_added=9 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33
   final: cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

The check counts no fill cell. The base's 33 rerouted nets are its 29 nets
with changed pins and 4 that the router moved aside to clear its shorts.

Before and after
----------------

Sign-off figures of the released layouts (release run of 48f8454) and of the
ECO layouts (sign-off runs of this record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base ECO 1
     - Final 1.0
     - Final ECO 1
   * - Synthesized cells (sign-off count)
     - 44,293
     - 44,308
     - 46,707
     - 46,729
   * - Placed cells, fill aside
     - 51,892
     - 51,901
     - 55,009
     - 55,019
   * - Registers
     - 6,892
     - 6,893
     - 7,076
     - 7,077
   * - Setup slack, worst (``func``, slow)
     - +0.323 ns
     - +0.322 ns
     - +0.441 ns
     - +0.441 ns
   * - Hold slack, worst
     - +0.071 ns
     - +0.063 ns
     - +0.097 ns
     - +0.097 ns
   * - Wire length
     - 2,477,998 um
     - 2,482,009 um
     - 2,574,230 um
     - 2,577,908 um
   * - Clock insertion, ``clk``, slow
     - 1.573 ns
     - 1.573 ns
     - 1.576 ns
     - 1.576 ns
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean (release run of 3382a7f: drc 3 of 3, lvs 10 of 10 and antenna 1 of 1 items passed)

The base's worst hold moved to the flop that chain 1 handed to chain 6: it
now takes ``scan_in[6]`` from the input buffer 212 um away, where the old
head of chain 6 was 1,150 um away. The path holds by 0.063 ns at the fast
corner, in both modes. The set path of the new flag holds setup by 0.79 ns
at the slow corner (from ``u_cal.q_low_4[10]``, arrival 7.31 ns) and hold
by 1.08 ns.

Equivalence
-----------

``make equivalence-eco1`` proved the base ECO's routed netlist equal to the
patched RTL in 5 min 8 s (``Equivalence: passed``). The sign-off command's
equiv and rtl checks passed on both ECOs; its rtl check rests 864 of 22,602
compare points of the base on 20,000 random cycles (the multipliers of the
calibration stage), as for the release.

The final ECO's routed netlist was proved equal to the patched RTL in the
same way (``make equivalence-eco1 REV=final``: ``Equivalence: passed``).

Views
-----

``make check-views-eco1`` read each ECO's views back as a top would, at
commit 4a7c8a9:

.. code-block:: text

   base ECO:  pins: 202 in the LEF, 202 in the DEF, size 1884.96 by 1258.74, 0 differences
              liberty slow: 100 figures, 0 beyond 10 ps or 2%, largest difference +4.0 ps (haddr[2] setup fall)
              check-views: PASS (slow, typ, fast)
   final ECO: liberty slow: 100 figures, 0 beyond 10 ps or 2%, largest difference +4.7 ps (haddr[2] setup fall)
              check-views: PASS (slow, typ, fast)

Own checks
----------

``make checks-eco1`` on the base ECO (commit 4a7c8a9): 0 of 4 failed.

.. code-block:: text

   scan: chain 0 expects 970 flops ... chain 6 expects 970 flops, chain 7 expects 103 flops
   scan: both clocks: 1950 shift cycles, chains 11111111, 0 mismatches
   xprop: STATUS read 00000000   (RTL and netlist)
   clk    6802 pins: worst 1.761 ns, mean 1.597 ns
   hclk    103 pins: worst 0.731 ns

The scan flush passes through the new flop, since chain 1 now holds it, and
the four-state check reads ``STATUS`` after the resets and finds every bit,
the new one among them, known and 0.

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
3382a7f, with the build folder empty, built both released layouts, both
ECOs and their views from committed files and signed off the ECOs first:

.. code-block:: text

   SIGNOFF PASS feldspar_bf_eco1-base: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 4 failed
   SIGNOFF PASS feldspar_bf_eco1-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of the ECO: 0 of 5 failed

Both draws of mutants were caught in full on the base ECO (30 of 30, and 20
of 20 in control logic, 4 of them by a hang), and coverage passed with the
release's exclusions. The final ECO's own checks:

.. code-block:: text

   scan: chain 0 expects 997 flops, chain 1 996, chain 2 997, chains 3 to 6 996, chain 7 103
   scan: both clocks: 0 mismatches; clk alone: 0 mismatches; hclk alone: 0 mismatches
   xprop: STATUS read 00000000   (RTL and netlist)
   clk    6986 pins: worst 1.813 ns, mean 1.598 ns
   hclk    103 pins: worst 0.751 ns
   match: die, core, 202 pins and 12 SRAMs are equal   (base ECO against final ECO)

The utilization check reads the cell area before repair from the released
scan stitching, which the ECO does not redo, so it gives the release's
figures (49.2% and 51.3%); the ECO's 9 and 10 cells add 0.01%.

An earlier attempt at the same command, at commit a9a83d5, stopped at the
connection plan of each ECO: its log went into ``build/REV-eco1``, which a
clean checkout lacks. The ECO stages now create that folder (3382a7f).
