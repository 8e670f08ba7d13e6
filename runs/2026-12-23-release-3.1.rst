Release 3.1
===========

Release 3.1 brings one change of function into all ten layouts: with
``CTRL.enable`` at 0, an early ``smp_first`` closes the open frame with
zeros but opens no frame. This record gives the cause, the mend, what the
new layouts needed, and the sign-off runs of the result.

Cause and mend
--------------

``rtl/calibration_input.sv`` opened a frame for every sample with
``smp_first`` that reached the head of its input buffer, whatever
``enable`` was, and every transferred ``smp_first`` reloaded the count of
samples still expected to 1,023. The ``smp_ready`` flop, which stays high
while ``enable`` is 1 or samples are still expected, was therefore re-armed
for a whole frame by each early ``smp_first``: a source that kept sending
short frames after ``CTRL`` = 0 was never stopped.

Commit 4041bb2 carries ``enable`` with each sample from its transfer edge
(``sample_t.enabled``). A sample with ``smp_first`` opens a frame only if
it was transferred with ``enable`` at 1; the count is reloaded to 1,023
only then, and set to 0 for a first sample that opens nothing. The ECO 1,
ECO 2 and spin patches carry the same lines (refreshed to apply without
offsets). The twelve runs of the locked bench pass in both revisions.

The framing bench (``tests/framing``, commit 09c12c0) runs the sequence in
which the fault was seen (``stop_short``: the write at element 200, 12
short frames after it) and one in which the write takes effect during the
zero fill before an early first sample's frame opens (``stop_opened``).
``make sim-framing REV=...`` passes on the ten source sets;
``make sim-framing-faulty`` shows ``stop_short`` failing on the calibration
input of 4041bb2^, and ``make sim-framing-late`` shows ``stop_opened``
failing on one that decides after the fill. Sign-off runs the bench in
every configuration (``[[extra_bench]]``), mutants and coverage included.

What the new layouts needed
---------------------------

The mend changes a stage input of every layout, so synthesis and every
layout stage ran again for the 1.0 layouts, the grade and the spin, and the
ECO 1 and ECO 2 scripts made their changes again on the new databases. A
development build of 8e2df14's inputs (``/var/cache/feldspar-dev23``, no
longer on the machine) showed three faults, each mended in a commit of its
own before the release runs:

* The ECO plans stopped on the new netlists. ECO 1 found the STATUS clear
  from the gate types at ``frame_error``'s flop and met other gates
  ("frame_error's next state is sg13g2_a21o_1", "clear is sg13g2_buf_1");
  ECO 2's final found no single net for the write strobe ("clears of bits 1
  and 2 share no single write strobe"). e2215de finds the write strobe by
  simulating the flags' next-state cones over every value of the bridge
  registers that they read, and takes the nearest group of at most three
  existing nets (ECO 1) or one or two (ECO 2) whose AND is that strobe. The
  grade final's ECO 2 then uses a second NAND2 and an inverter of its
  flag island, with the hold term in its O21AI: twelve spares, ten in the
  base.
* The new 1.0 base failed sign-off's ``electrical`` check: 10 pins over
  their slew limit at the slow corner, the worst ``_74592_/B`` at 2.737 ns
  against 2.507 ns, behind an ``sg13g2_a22oi_1`` (``_74589_``) that drove a
  net of about 290 um across the SRAM row. The grade and the spin already
  held each net to 70% of the cells' 2.51 ns limit; b07b2ff sets
  ``flow_max_transition`` to 1.76 ns for every layout.
* ``signoff lock`` failed: the locked limits had gained the compact level's
  three files, which 8e2df14 copies.

The development build's flow figures (setup and hold at the slow and fast
corners, from each layout's ``final_wns`` report) were: base +0.625,
+0.129 ns; final +0.502, +0.126; ECO 1 base +0.542, +0.101; ECO 1 final
+0.470, +0.126; grade and ECO 2 base +0.283, +0.115; grade and ECO 2 final
+0.090, +0.109; spin base +0.302, +0.129; spin final +0.059, +0.123.

Checksums
~~~~~~~~~

3fc13b2 gave doc/release.rst the checksums of the development build's
views. A first run of ``make signoff SIGNOFF_ARGS="--release --record -j
3"`` in a clean clone of 3fc13b2 (``/var/cache/feldspar-rel31``) found 15
of the 120 files different: the GDS, routed netlist and three SPEF files
of the ECO 1 base, the ECO 1 final and the ECO 2 final. The ECO 1 base
built a second time in that clone from its plan onwards gave the same plan,
DEF and netlist as the first time. The ECO 1 final's flow figures in the
clone equal the development build's (+0.470, +0.126 ns), and the layout
pictures drawn from the clone equal the development build's pixel for
pixel. Why the development build's ECO files differed was not found: its
folder is gone. cd3e7d0 gives the 15 files the clone's checksums.

The same run ended every sign-off with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``:
``--record`` and ``--release`` do not go together. The figures were
therefore recorded first, in a run of their own, and the release run
compared with them.

Record
------

Ten ``signoff run ... --only bench,size,placement,slack,power,constrained,exceptions,routing,sdc,clocks,goals --record -j 3``
runs, five at a time, each in its own copy of the project on the clean
clone's build of 3fc13b2 and with its own ``--out``, wrote the figures
(17 to 23 minutes each). The base, final, grade and spin runs ended
``SIGNOFF PARTIAL`` with every check passed; the four ECO runs ended
``SIGNOFF FAIL`` on ``goals`` alone, whose ECO goals (``cells_moved``,
``cells_added``, ``nets_rerouted``) come from the ``frozen`` check that
was left out. Each run wrote its 15 figures (17 for the spin, with the
goals outside the SRAMs), and 54d644a commits them. A first full record
run of ``make signoff SIGNOFF_ARGS="--record -j 3"`` was stopped after an
hour, with its first four sign-offs still running, to make room for this.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 3"`` started at 03:59 in a clean
clone of commit 54d644a with an empty build folder
(``/var/cache/feldspar-rel31r`` behind ``build``). The layouts and views
were built by 04:10, and the power window of every configuration equals its
workload run (``check-power-window: 0 of 10 layouts failed``). All ten
sign-offs had ended by 07:15. The spin's SRAM energy check then passed in
both revisions, and refused the released ECO 1 base as it must::

   sram-energy: feldspar_bf_lp-base stream: 11.904 mW counted against 11.950 mW: PASS
   sram-energy: feldspar_bf_lp-final stream: 11.904 mW counted against 11.950 mW: PASS
   sram-energy: feldspar_bf_eco1-base stream: 12.367 mW counted against 11.950 mW: FAIL
   check-sram-energy-limit-bad: PASS, the released SRAM energy was refused

The idle power check that follows was stopped, with the run, when the
machine's session ended, before it printed a figure; so the run has no
verdict of its own. ``make check-release-sums`` was run on its own
afterwards on the same build folder: ``release sums: 120 files compared, 0
differ`` against the checksums of 54d644a. Sign-off verdicts, from each
run's log:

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

Every record check passed (17 of 17 items each, 19 of 19 in the spin). Own checks: 0 failed in
the base, final, grade and their ECO builds; 1 of 6 in the spin base (the
clock latency check, below), whose make target therefore ended with exit
status 2. The spin final's own checks in the first run of 3fc13b2, on the
same build, failed the same check on two SRAMs.

Figures from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - IR drop
     - Power (mW)
     - Mutants, control
   * - Base, final
     - +0.674, +0.070; +0.591, +0.013
     - 0.158%; 0.132%
     - 84.38; 87.91
     - 100%, 100%
   * - ECO 1 base, final
     - +0.563, +0.070; +0.522, +0.013
     - 0.158%; 0.132%
     - 84.41; 87.94
     - 100%, 100%
   * - Grade base, final
     - +0.257, +0.081; +0.082, +0.034
     - 0.181%; 0.167%
     - 104.01; 108.44
     - 100%, 100%
   * - ECO 2 base, final
     - +0.257, +0.081; +0.082, +0.034
     - 0.181%; 0.167%
     - 104.01; 108.44
     - 100%, 100%
   * - Spin base, final
     - +0.341, +0.064; +0.035, +0.067
     - 0.133%; 0.128%
     - 81.15; 85.31
     - 29/30, 19/20 in each

Before, in release 3.0: base +0.323, +0.071 ns; final +0.441, +0.097; ECO
1 base +0.322, +0.063; ECO 1 final +0.441, +0.097; grade base +0.396,
+0.043; grade final +0.078, +0.060; spin +0.184, +0.020 and +0.633, +0.030.
The 1.x layouts gained setup from the mend's new layout and the tighter
slew aim; the grade base lost 0.14 ns, still met. The final's hold fell
from +0.097 to +0.013 ns, met at every corner.

.. image:: feldspar_bf_final_routed.png
   :width: 500px
   :alt: Routed layout of the 3.1 final

The 3.1 final, drawn from the clean clone's build of 3fc13b2, whose views
the release run's build must equal (``make check-release-sums``).

Spin SRAM clock lead
--------------------

Both spin layouts fail the project's clock latency check, which holds each
SRAM clock pin 0 to 0.4 ns ahead of the registers' mean arrival at the
slow corner (``make check-clock-latency``, own checks of ``make
signoff``):

.. code-block:: text

   lp-base:  FAIL: SRAM clock u_cal.u_bank1.u_macro/A_CLK arrives 2.460 ns, a lead of -0.087 ns on the registers' mean 2.373 ns (window 0.0 to 0.4)
   lp-final: FAIL: SRAM clock u_corner_turn.u_bank_a0.u_macro/A_CLK arrives 2.679 ns, a lead of -0.193 ns on the registers' mean 2.486 ns (window 0.0 to 0.4)
   lp-final: FAIL: SRAM clock u_corner_turn.u_bank_a2.u_macro/A_CLK arrives 2.517 ns, a lead of -0.031 ns on the registers' mean 2.486 ns (window 0.0 to 0.4)

The first run in the clean clone of 3fc13b2 printed the same lines. The
flow's tree stage had already reported them (``cts.log``: SRAM clock pins
-0.257 to 0.059 ns against the mean in the base, -0.266 to 0.198 ns in the
final, at the slow corner), and goes on regardless. Sign-off's timing is met
in both layouts.

Cause
~~~~~

The clock tree stage picked, for each SRAM, the nearby tree net whose
driver's arrival led the registers' mean by a time nearest the middle of
the window, and then hung the pin on it. The pin's own wire and its load
on that driver were not in the figure, and a pin hung later on an earlier
net of the tree delayed every net below it. In the spin, whose tree is of
smaller buffers, that made up to 0.2 ns: ``u_corner_turn.u_bank_a3`` in a
trial of the new pick measured a lead of 0.245 ns on its own and 0.093 ns
once ``u_bank_b3`` hung on ``clknet_leaf_21``, the net above its own.

Mend
~~~~

c8bedca, for the spin alone (``sram_clock_lead_margin`` in
``flow/grade_lp.tcl``; the 1.x and grade layouts keep their pick and their
views): the stage tries each nearby net that clocks no other SRAM, hangs
the pin on it, estimates the wires, and reads the arrival at the pin
itself; it takes the net on which the lead is nearest 0.2 ns within 0.08
to 0.32 ns, else a new buffer at the pin fed the same way from nets up to
3.2 mm off. With all twelve hung it measures every pin again and hangs
again those outside 0.08 to 0.32 ns (up to three rounds), and it stops if
one is still outside at the stage's end. The stop was seen to work: a
first version without the settling rounds stopped the final's clock tree
stage with "1 SRAM clock pins lead the registers' mean by a time outside
0.0 to 0.4 ns".

In the clean clone of c8bedca, the base's twelve pins came out of the tree
stage 0.093 to 0.305 ns ahead of the mean (seven on buffers of their own,
no pin hung again); the final's 0.104 to 0.306 ns (eight on buffers, one
pin, ``u_bank_a0`` at 0.322 ns, hung again). After routing, ``make
check-clock-latency`` reads leads of 0.021 to 0.311 ns (base, the least
``u_bank_a3``) and 0.130 to 0.324 ns (final): routing moved a pin's lead by
-0.072 to +0.076 ns against the tree stage's estimate. ``clk`` reaches its
last register 2.649 ns (base) and 2.713 ns (final) after the port, against
3.0 ns.

Spin's new layouts
~~~~~~~~~~~~~~~~~~

``make signoff-builds`` in a clean clone of c8bedca with an empty build
folder (``/var/cache/feldspar-rel32``, 08:36 to 08:47) built all ten
layouts: ``make check-release-sums`` found the 96 view files of the eight
other layouts equal to 3fc13b2's and the spin's 24 different, and the
spin's views equal those of the development build. Two ``signoff run
signoff/feldspar_bf_lp.toml ... --only
bench,size,placement,slack,power,constrained,exceptions,routing,sdc,clocks,goals
--record`` runs, each in its own copy of that clone, ended SIGNOFF PARTIAL
with all 11 checks passed, and a6f254a commits their figures and the
spin's new checksums. The spin final's setup slack went from +0.035 to
+0.362 ns: its worst path had started at an SRAM whose clock came late.

Spin's release sign-offs
~~~~~~~~~~~~~~~~~~~~~~~~

The build folders of the runs above were lost when the machine was
replaced, and the spin's release sign-offs of a6f254a, started at 09:30,
were stopped with it before they ended. They ran again in a clean clone of
892010a (flow and sources as c8bedca and a6f254a; docs alone changed) with
an empty build folder (``/var/cache/feldspar-rel33``):

* ``make signoff-builds``, 11:48 to 12:04, built all ten layouts; ``make
  check-release-sums``: ``release sums: 120 files compared, 0 differ``
  against the checksums of a6f254a.
* ``make -j 2 signoff-layout-lp-base signoff-layout-lp-final
  SIGNOFF_ARGS="--release -j 4"``, 12:08 to 12:45, both exit status 0.
* ``make check-sram-energy check-sram-energy-limit-bad`` and ``make
  check-idle-power`` on the same build, exit status 0.

.. code-block:: text

   SIGNOFF PASS feldspar_bf_lp-base: 31 passed; not applicable: rebuilt, levels, faults
   Own checks: 0 of 6 failed
   SIGNOFF PASS feldspar_bf_lp-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks: 0 of 7 failed
   clk    6896 pins: worst 2.649 ns at u_corner_turn.u_bank_a3.frame_data[0]$_DFF_P_/CLK, mean 2.382 ns, least 2.072 ns at u_corner_turn.u_bank_b1.u_macro/A_CLK
   clk    7080 pins: worst 2.713 ns at u_cal.u_bank1.host_data[16]$_DFF_P_/CLK, mean 2.520 ns, least 2.197 ns at u_cal.u_bank3.u_macro/A_CLK
   sram-energy: feldspar_bf_lp-base stream: 11.904 mW counted against 11.950 mW: PASS
   sram-energy: feldspar_bf_lp-final stream: 11.904 mW counted against 11.950 mW: PASS
   check-sram-energy-limit-bad: PASS, the released SRAM energy was refused
   power-states: feldspar_bf_lp-base: config    3.218 mW over 247.710 to 178253.300 ns (24790 clk cycles); ...
   power-states: feldspar_bf_lp-base: idle off 1.330 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-base: idle held 1.332 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-base: idle on 1.332 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-final: config    3.232 mW over 247.710 to 178253.300 ns (24790 clk cycles); ...
   power-states: feldspar_bf_lp-final: idle off 1.286 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-final: idle held 1.287 mW against 3.000 mW: PASS
   power-states: feldspar_bf_lp-final: idle on 1.287 mW against 3.000 mW: PASS

The clock latency check's SRAM leads are 0.021 (``u_corner_turn.u_bank_a3``)
to 0.311 ns in the base and 0.130 (``u_cal.u_bank1``) to 0.324 ns in the
final, as in the clean clone of c8bedca. Figures from each run's
``report.json``, equal to the record of a6f254a:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - IR drop
     - Power (mW), outside the SRAMs
     - Mutants, control
   * - Spin base
     - +0.353, +0.108
     - 0.133%
     - 81.37, 67.88 (bound 68.2)
     - 29/30, 19/20
   * - Spin final
     - +0.362, +0.034
     - 0.127%
     - 85.41, 71.92 (bound 72.3)
     - 29/30, 19/20

The spin final's worst hold is in the shift mode at the fast corner; in
the functional mode it is +0.110 ns. Setup went from +0.341 and +0.035 ns
(54d644a) to +0.353 and +0.362 ns.

The eight other layouts' sign-offs then ran on the same build, so that all
ten are signed off on one build: ``make -j 4 signoff-layout-eco1-base
signoff-layout-eco1-final signoff-layout-base signoff-layout-final
signoff-layout-164-base signoff-layout-164-final signoff-layout-eco2-base
signoff-layout-eco2-final SIGNOFF_ARGS="--release -j 3"``, 14:23 to 16:20,
every exit status 0, beside ``make check-power-window`` (``0 of 10 layouts
failed``) and a second ``make check-release-sums`` (120 compared, 0
differ). The CI run above had ended before they started.

.. code-block:: text

   SIGNOFF PASS feldspar_bf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco1-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco1-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_164-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_164-final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco2-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco2-final: 31 passed; not applicable: rebuilt, levels, faults
   Own checks: 0 of 4 failed (base), 0 of 5 (final), 0 of 6 (grade base), 0 of 7 (grade final)
   Own checks of the ECO: 0 of 4 failed (ECO 1 base), 0 of 5 (ECO 1 final), 0 of 6 (ECO 2 base), 0 of 7 (ECO 2 final)

Their setup, hold, IR drop, power and mutant figures in ``report.json``
equal those of the 54d644a run in the table above, to the digits given
there. The own-check lines are condensed from each layout's log.

.. image:: feldspar_bf_lp-final_routed.png
   :width: 500px
   :alt: Routed layout of the spin final laid out at c8bedca

The spin final, drawn by ``make picture-lp`` from the clean clone's build
of c8bedca, whose views equal this run's.

Other measurements on the 3.1 layouts
-------------------------------------

On the clean clone's build of 3fc13b2:

* ``make check-views`` passes on the base, final, grade base and grade
  final, and ``make check-views-eco2 REV=164-base`` on the ECO 2 base, at
  all three corners. The largest differences are on ``haddr[2]`` setup:
  4.6 ps (1.x, slow), 7.7 ps (grade base and ECO 2 base, typical) and
  10.4 ps (grade final, slow, within the check's 2%). The 2.x grade base's
  typical model had asked 11.6 ps, beyond the limit.
* ``make check-clock-latency`` (sign-off's own checks of the first run):
  ``clk`` worst 1.681 ns (base), 1.804 ns (final), 1.682 and 1.806 ns (ECO
  1), 1.870 and 1.753 ns (grade, and the same in ECO 2), 2.507 and 2.679 ns
  (spin), against 3.0 ns.
* ``make power-states-feldspar_bf.base POWER_SIGNOFF=`` the record runs'
  folders: configuration 11.764 mW, idle 10.656 mW (enable clear), 10.657
  mW (held, on), streaming 84.088 mW by the script against sign-off's
  84.385 mW, in 2,759 s. The other seven layouts were not measured: at
  that speed beside the release run they would have taken another five
  hours.
* The tree builder's skew of the spin's ``clk`` tree (CTS-0912 in the
  flow's log): 159.6 ps (base) and 182.0 ps (final), against the tree's
  aim of 150 ps.

CI
--

``.ci/run`` on a clean clone of 03c14bc, with an empty ``HOME``, while the
release run's last sign-offs shared the machine, failed after 2,218 s in
one step: ``make equivalence-eco2-reference-bad`` ended with "Verdict:
INCONCLUSIVE (exit 2): no-proof no relation between the registers was
found", and the check, which passes only on a refusal, printed
"equivalence-eco2-reference-bad: the proof ended without a verdict". Every
other step passed, the framing bench on all its source sets among them.
The same target run again alone in that clone, with two sign-offs left on
the machine, ended "Verdict: NOT-EQUIVALENT (exit 1)" and "the wrong
reference was refused, as it must be" in 581 s.

A second ``.ci/run`` on a clean clone of 5b3367f started at 07:04, beside
the spin final's sign-off; the machine's session ended before it did, and
its log was lost. The CI service's run on the landing of 4c8660a passed in
1,780 s.

``.ci/run`` on a clean clone of 9127baf, with an empty ``HOME`` and the
machine otherwise idle, passed in 1,568 s (exit status 0): "CI: all steps
passed for the grade's and the spin's revisions and for the released
revisions and their ECOs"; the ECO 2 reference's bad twin was refused in
both grade revisions, and the listed miss
``test_final_error_budget`` failed as listed.

The CI service's run on the landing of 2c62253 failed after 1,935 s in
the same step: ``make equivalence-eco2-reference-bad`` for 164-base ended
undecided (INCONCLUSIVE: no relation between the registers found), while
the proof of the reference itself and every other step had passed.

The checker's verbose log shows its search in
stages that count seconds, and the difference in the twin is found by a
trace search of a few thousand steps, in a different frame at each run
(1,330 to 5,978), also at one thread. Runs of the 164-base twin on this
machine, in copies of one proof folder:

.. list-table::
   :header-rows: 1

   * - Job
     - Beside it
     - Runs
     - Verdict
   * - CI's job, four threads
     - nothing, or runs at one thread
     - 4
     - NOT-EQUIVALENT, 222 to 256 s (three timed; the first ran after
       synthesis in one make call and was not timed alone)
   * - CI's job, four threads
     - 16 or 45 busy loops; 36 GB of memory held
     - 3
     - NOT-EQUIVALENT, 262 to 289 s
   * - one thread
     - one or two other runs
     - 3
     - NOT-EQUIVALENT, 521 to 730 s
   * - wall budget 400 s or 700 s, or a search-time setting of 20 s
     - one other run
     - 3
     - NOT-EQUIVALENT, 258 to 269 s
   * - step budget of 1e6, 1e8, 1e9 or 1e10 steps (no time shares)
     - one other run
     - 4
     - INCONCLUSIVE: 1e6 to 1e9 ran out of steps, 1e9 also finding no
       relation between the registers; 1e10 ended finding no relation
       after 4.9e9 steps

The busy loops and the memory held did not bring the undecided end back,
so the condition beside CI's branches that ends the search early is not
known; both undecided ends were seen inside CI's branches. Commit 5b7e869
moves both twins out of the grade branches: CI runs them after its six
branches, side by side with four threads each. The check itself is
unchanged, and an undecided end still fails it.

``.ci/run`` on a clean clone of 5b7e869, with an empty ``HOME`` and the
machine otherwise idle, passed in 943 s (exit status 0): both references
proved EQUIVALENT inside the branches, and after them the 164-final twin
was refused at 18:52:31 and the 164-base twin at 18:54:23, both
NOT-EQUIVALENT.

Not run
-------

* Configuration and idle power of every layout but the base and the spin's
  two, and ``make
  sram-energy`` on the 1.x and grade layouts: the integration notes give
  the 2.3 layouts' figures for them and say so.
* The stricter antenna deck was not run on the 3.1 GDS files.
