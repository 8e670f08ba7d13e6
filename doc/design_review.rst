Design review
=============

The plan was reviewed three times by readers who had no part in writing it
and who worked concrete cases through it. The first review gave DR1 to DR10,
which were fixed in the plan before design work began. The second review gave
R1 to R6. The third took the final revision's complex product, given only the
statement of work and the plan's sections on that revision, and gave F1 to
F14 before the final's RTL was laid out. A fourth took ECO 1 (the
calibration saturation flag), given only the statement of work and the
plan's and interface's sections on the change, and gave E1 to E9 before the
ECO was signed off. A fifth took the 163.84 MHz grade, given only the
statement of work, the request for the grade and the plan's section on it,
and gave G1 to G9 before the grade's RTL was laid out. The spare cells of
the grade and ECO 2 were reviewed twice before the 2.1 layouts were signed
off: one reader gave S1 to S5, and a second, given only the statement of
work, the request for the change and the plan's sections on spare cells and
ECO 2, worked ten cases through them and gave P1 to P10. The power plan of release 2.3 was reviewed twice, which gave L1 to L14. Each row names the failing case, its severity, the fix, and the
testbench run (``tb/README.rst``) or flow run (``runs/``) that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``beam_ready`` stalls while the reader is in column 31. A writer that
       enters the buffer early hits the bank that a resumed read needs, so a
       beam gets the wrong word or a write is lost.
     - serious
     - A buffer is never written and read in the same cycle. The writer
       enters a buffer only after its reader's last read.
     - Corner-turn assertions in every run, and the ``backpressure`` run,
       which stalls inside column 31 of both buffers.
   * - DR2
     - One frame arrives and the input stops. The frame's tail never leaves
       the transforms, so its beams never appear and ``STATUS.busy`` never
       falls.
     - serious
     - Every transform stage empties itself (plan.rst, Flow control), so no
       zero words are fed in and a gap costs no latency.
     - ``gaps`` run (isolated frame, gaps of 1, 15, 17 and 40 cycles) and
       ``enable`` run.
   * - DR3
     - ``rst_n`` pulses at sample 300. Later frames are taken at the wrong
       offset and never realign.
     - serious
     - ``smp_first`` is authoritative. Samples with no frame open are
       dropped, and an early ``smp_first`` closes the open frame with zero
       samples.
     - ``malformed`` and ``rst`` runs.
   * - DR4
     - The calibration word of element 0 is read ahead, the input pauses and
       software rewrites it. The next sample uses the old word.
     - serious
     - The read is issued from the registered accept, so a write completed
       by the accepting edge is used.
     - ``calzone`` run, with writes during traffic and during a pause.
   * - DR5
     - With ``beam_ready`` 1, 1, 0, output flops driven by a registered ready
       drop or repeat a beam.
     - serious
     - The output flops load when ``beam_valid`` is low or ``beam_ready`` is
       high, with ``beam_ready`` straight from the pin. A skid buffer
       upstream lets a registered copy freeze the column transform.
     - ``backpressure`` run, with ``beam_ready`` toggling every cycle.
   * - DR6
     - The corner-turn block does not fit between two calibration pairs, and
       the front end is left a pocket of 0.19 mm2.
     - serious
     - One SRAM column east of the centre, corner turn flush south,
       calibration flush north. Utilization is taken over the placeable
       area.
     - Placement run records and the CI floorplan check.
   * - DR7
     - A direct octant phase table at P = 15 has 4,097 entries, about 7,000
       to 10,000 cells.
     - serious
     - A table of 129 entries followed by a first-order rotation.
     - The model's error budget and the cell count of ``u_phase``.
   * - DR8
     - A one-cycle ``hresetn`` pulse just after a request lets the slave raise
       a new request that the ``clk`` side takes for the old one.
     - minor
     - The ``clk`` side returns a ``busy`` level through a synchronizer that
       ``hresetn`` does not clear, and the slave waits for it.
     - ``hrst`` run, with pulses during calibration accesses in traffic.
   * - DR9
     - The phase path needs at least 8 cycles, not 6.
     - minor
     - Both front-end paths have the same, larger budget.
     - ``first_beam_latency`` in every run without back-pressure.
   * - DR10
     - ``VDD!`` covers only a 39 um band, so sparse Metal5 straps miss it.
     - minor
     - Metal5 straps placed per macro over each supply band.
     - The grid and IR-drop checks of the first full sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A loud frame is half read when ``beam_ready`` stalls. The next, quiet
       frame completes in the other buffer and a single headroom register
       changes, so the rest of the loud frame is shifted too far. The last
       read of one frame and the last write of the next can also share a
       cycle.
     - serious
     - One headroom per buffer. The reader copies its buffer's headroom when
       it starts a frame and queues the exponent for the output.
     - ``levels`` run, with a 300-cycle stall inside a loud frame.
   * - R2
     - A calibration gain waits in a bank's capture register during a
       freeze, and a host read of the same bank replaces it.
     - serious
     - Host reads have their own capture register, and the frame capture
       loads only from frame reads.
     - ``backpressure`` run, with calibration reads during the stall.
   * - R3
     - ``hresetn`` clears the held address and data of a request that has
       already crossed, and the ``clk`` side writes 0 to ``CTRL``.
     - serious
     - The bridge's address, data and direction flops have no reset and load
       only for a new request.
     - ``hrst`` run, which checks that frames keep flowing with
       ``CTRL.enable`` still set.
   * - R4
     - A frame is followed by five samples of the next and a long pause, or
       by a next frame at one sample per ten cycles. The frame's tail waits
       inside the row transform and its first beam is late.
     - serious
     - The self-emptying transform stages of DR2.
     - ``gaps`` run, both patterns, latency at most 1,200.
   * - R5
     - ``rst_n`` asserted during a calibration read can corrupt the SRAM, and
       software assumes that the table survived.
     - minor
     - interface.rst states that the calibration table must be written again
       after ``rst_n``, which also clears ``CTRL.enable``.
     - ``rst`` run, which reloads the table before enabling.
   * - R6
     - The slave's release synchronizer keeps it in reset for two cycles
       after the master, which answers OKAY to a write that was never seen.
     - serious
     - ``hresetn``, released synchronously by the AHB system, drives the
       slave's flops directly, and its recovery and removal are timed.
     - ``hrst`` run, with a write in the first cycle after the reset.

Final revision
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``x_i = x_q = -2048`` and ``g_r = g_q = -32768`` (word 0x80008000)
       give a ``c_q`` sum of exactly 2^27, which wraps in the planned 28
       bits, so ``c_q`` comes out as -32768 instead of 32767. The first RTL
       of the final had the fault.
     - serious
     - Both sums are 29 bits wide and the shifted value 19 bits (plan.rst,
       Final revision, Widths). The RTL was corrected before layout.
     - Case ``final/extreme``, which carries this operand pair, in the
       ``backpressure`` run of the final revision.
   * - F2
     - A one-cycle input gap inside the second half of a block. Read
       literally, the plan lets the stored difference ``d0`` leave in the
       gap, ahead of the block's sums ``s1`` to ``s15``.
     - minor
     - The plan's text was incomplete. The RTL starts draining only after the
       block's last sum, and the plan now says so (Flow control).
     - ``bubbles`` run (random gaps inside frames) in both revisions, and the
       transform unit bench.
   * - F3
     - A freeze that starts between a calibration read and its capture edge,
       with a host access to the same bank during the freeze, would give the
       element another element's gain if the capture register froze too.
     - minor
     - The capture register loads in the cycle after every frame read,
       whatever the hold. The plan now says so (Calibration table).
     - ``backpressure`` runs, which read calibration words inside stalls.
   * - F4
     - Two halfword writes to one calibration word let a sample take the new
       ``g_r`` with the old ``g_q``.
     - none
     - Already excluded: the slave answers every transfer with ``hsize``
       other than 2 with ERROR and no effect (interface.rst).
     - ``registers`` run, which sends byte and halfword transfers.
   * - F5
     - interface.rst kept ``smp_ready`` low after ``rst_n`` until a frame is
       accepted, which can never happen.
     - minor
     - Split: ``smp_ready`` stays low until software sets ``CTRL.enable``,
       and ``beam_valid`` until a frame accepted after the reset is done.
     - ``rst`` run.
   * - F6
     - The ERROR window after ``rst_n`` was given as "a few cycles", so the
       outcome of a write four cycles after the release was undefined.
     - minor
     - interface.rst gives the bound (three ``clk`` and three ``hclk``
       cycles with no access in progress) and states that an ERROR access
       has no effect.
     - ``rst`` run, with an access in the first cycle after the reset. The
       bound itself follows from the depths of ``reset_sync``, the bridge's
       ready flop and the slave's synchronizer; no run probes the cycle at
       which ERROR ends.
   * - F7
     - The plan's list of added logic (four multipliers, two adders, about
       110 flops) gives about 51.3% utilization, not the 54% it quoted from
       the statement of work, and the flop count is +104, not +78.
     - minor
     - The plan gives the derived and the measured figures, with the
       statement of work's estimate beside them.
     - Floorplan of the final revision (runs/).
   * - F8
     - The east band is 300.9 um wide, not 351.6 um.
     - minor
     - Corrected in the plan.
     - Placement of both revisions.
   * - F9
     - The Widths text said saturation needs both halves of the gain above
       1.0; ``g_r = 20000, g_q = 0, x_i = 2047`` saturates, and so does
       ``g_r = g_q = 16000`` with ``x = (2047, -2048)``.
     - minor
     - The plan states the condition on the exact sum.
     - Saturation counts of the final's cases (model tests).
   * - F10
     - The text said the product takes two of the four delay stages, and its
       table one. Built as written, the product would leave a cycle late.
     - minor
     - Text corrected to one stage. The RTL takes one.
     - Every final run, bit for bit, with latency 1,126.
   * - F11
     - The measured stage latencies add to 1,125, not the measured total of
       1,126, and the input stage's 10 cycles exceed its budget of 9.
     - minor
     - The total is the testbench's figure. The plan now says that the input
       stage took a cycle of the premultiplier's and the output's spare
       budget, and that the unit benches' figures miss one cycle of the
       total, which is not assigned to a unit.
     - Latency FIGURE of every run without back-pressure.
   * - F12
     - The 1,200-cycle bound holds only for a frame delivered without gaps. A
       frame with 75 cycles of gaps inside it gives 1,201.
     - minor
     - The plan states the condition, which is the statement of work's
       (a frame at one sample per cycle, without back-pressure).
     - ``workload`` run.
   * - F13
     - The input margin of 2.30 ns leaves out the 5% derate.
     - minor
     - The plan gives the derated figure.
     - Port timing in the sign-off of both revisions.
   * - F14
     - The base utilization was given as 49.5%, 49.8% and 49.2%.
     - minor
     - The plan says which figure is which: 49.5% is the flow's old sizing
       target, 49.8% the placement run at 21f3e82, and 49.2% the frozen
       netlist in the frozen outline.
     - Utilization check of both revisions.

ECO 1 review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The set path ends in the base's rounding stage, whose bound decisions
       come late in the cycle, and adds three gates and a scan flop's setup.
       The plan gave no slack for it, and a buffered copy of a decision
       could add a stage.
     - medium
     - The set cells stand by the rounding stage and tap the decisions
       directly. The plan gives the measured slack: 0.79 ns at the slow
       corner in the base ECO, and the stage's own endpoints keep theirs.
     - Sign-off slack of both ECOs (``runs/2026-12-21-eco1.rst``).
   * - E2
     - A bound of 10 added cells leaves no room for a repeater or a diode on
       the new long nets (``clear_n`` 770 um, the flag's output 640 um, the
       final's scan enable copy), and the plan did not say whether fill
       counts.
     - medium
     - The bound is 12 (9 or 10 planned cells and two for repair), fill is
       not counted, and the plan gives the long nets' loads (0.09 and
       0.11 pF in the base, against 0.3 pF).
     - Sign-off frozen, goals, electrical and antenna checks of both ECOs.
   * - E3
     - The clear racing a set was given only in ``clk`` cycles, which no
       port shows, so neither the bench nor a mutant could place it.
     - medium
     - interface.rst gives port-level bounds: a clear whose OKAY ends before
       the sample's transfer leaves the bit set, one whose address phase
       starts after the setting edge clears it, and the order is free in
       between.
     - ECO bench (``eco/eco1/bench.patch``), ``malformed`` run: three
       clears meet a saturation one cycle before, in and after the clear's
       cycle, for ``c_i`` and for ``c_q``, each also held to these bounds.
   * - E4
     - The read rule said a read after the setting edge returns 1 unless a
       clear took effect, which ``rst_n`` contradicts.
     - low
     - The rule names ``rst_n`` as well.
     - ECO bench, ``malformed`` run: ``rst_n`` alone in traffic with the
       bit set, then the first OKAY read must return 0.
   * - E5
     - "Counted from the edge that transfers the sample, the sixth edge" can
       be read with the transfer edge as the first.
     - low
     - interface.rst says the sixth (base) or seventh (final) rising edge
       after the transfer edge, which is not counted.
     - ECO bench, ``malformed`` run: the last transfer that a placed read
       still sees is measured (offset 0 in the base, -1 in the final).
   * - E6
     - The read gate is a ``nand4`` but only three terms were named, and a
       read data register held by a feedback mux could take the new term
       after its capture.
     - low
     - The plan names the flag and the three decode nets, and states that
       the read data register is clocked by the bridge's read clock gate
       only at the end of a read.
     - Equivalence of both ECO netlists (sign-off equiv and rtl, ``make
       equivalence-eco1``).
   * - E7
     - The plan did not say that ``make signoff`` covers the ECOs, that CI
       runs the ECO configuration, or that the ECOs get views and records.
     - low
     - ``make signoff`` signs off all four layouts, CI runs the ECO
       configuration's lock, design and bench, and the plan says so.
     - ``make signoff``, ``make ci``.
   * - E8
     - No case was named that sets the bit, or that sits exactly at the
       bound without setting it.
     - low
     - The ECO's vectors add a case ``saturation`` of each revision: a frame
       that reaches both bounds in both parts without saturating, a short
       frame whose zero fill meets large gains, a frame that saturates only
       ``c_i`` and one that saturates only ``c_q``.
     - ECO bench, ``malformed`` run, and the model's tests of the flags.
   * - E9
     - The connection plan evaluates the cells' functions itself rather than
       running the simulator.
     - low
     - None. The evaluation only ranks candidate nets, and needs every net's
       value in a cone for 4,096 patterns; the equivalence checker and the
       sign-off command's equiv and rtl checks prove the result.
     - Equivalence of both ECO netlists.

163.84 MHz grade
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's lead of 0.35 to 0.65 ns for the SRAM clocks comes off the
       SRAM inputs too. From the release's rescaled ``buffer_full`` to
       ``A_MEN`` path (-0.249 ns) no lead meets both that path and the read
       at the same bank.
     - high
     - The grade's own routed first layout measured the inputs: every SRAM
       input kept 0.56 ns or more with leads of 0.03 to 0.36 ns, and the
       reads +0.11 ns or more. The lead became 0.2 to 0.45 ns, which leaves
       the inputs near 0.4 ns, and the plan states both sides per pin.
     - ``runs/2026-12-21-grade-first-layout.rst``; sign-off slack of both
       grade revisions.
   * - G2
     - Splitting the calibration product moves the flag's set edge from the
       sixth to the seventh (base) edge, so a clear that takes effect on the
       seventh edge clears the bit in ECO 1 and not in the grade.
     - high
     - The calibration product keeps its 1.x stages and the flag is set on
       ECO 1's edges. interface.rst states the grade's flag exactly as
       ECO 1's.
     - The locked bench's saturation checks at 6.1035 ns, and the grade's
       own bench (``tests/grade164``, ``test=flag``), which checks the set
       edge with a clear on each side.
   * - G3
     - The SRAM read budget took the capture flop's setup as 0.1 ns
       (0.29 to 0.34 ns in the kit's view), left out the clock tree's derate
       and cited a global-route figure that was the clock tree's.
     - medium
     - The budget is redone with the view's figures, and the lead is
       derived from it and from the routed first layout's read slack.
     - Sign-off slack of both grade revisions; the cts stage's report of
       the leads.
   * - G4
     - An input register for the twiddle word and its position, with the
       coefficient register left as it is, gives each word the next word's
       coefficient.
     - medium
     - The coefficient register is delayed by the same stage, so each word
       meets its own coefficient.
     - Locked bench at 6.1035 ns (every beam against the model), both
       revisions.
   * - G5
     - The grade's code sits in the files that ECO 1's RTL patch edits, so
       a moved hunk or a line-number attribute could change a 1.x netlist.
     - medium
     - The grade's code stands behind ``FELDSPAR_164`` outside the patch's
       context lines; the 1.x and ECO synthesized netlists were compared by
       checksum after the change, and the release run compares every 1.x
       view's checksum.
     - 1.x and ECO 1 synthesis checksums and both 1.x routed DEFs rebuilt
       byte for byte after the change (doc/release.rst); the 2.0 release
       run of 2546c45 rebuilt every 1.x view equal to release 1.1's
       checksums, 48 files (``runs/2026-12-21-release-2.0.rst``).
   * - G6
     - Paths as deep as the staged ones (phase generator, column butterfly
       read) got no stage and no rule.
     - low
     - The plan states the rule (within 0.10 ns of the period in the routed
       first layout, or below zero at the grade's placement) and the cost
       of a phase generator stage.
     - Placement and sign-off slack of both grade revisions.
   * - G7
     - The latency rows add to 1,125 and 1,131, not 1,126 and 1,132, and
       4.0956 ns was rounded to 4.09.
     - low
     - A row for the cycle that no unit's bench counts, and 4.10 ns.
     - The bench's ``first_beam_latency`` figure in every run.
   * - G8
     - The utilization step could not be reproduced from the figures given.
     - low
     - The plan gives the core, the SRAM area and the placed cell area, and
       the step from the added registers.
     - The project's utilization check on both grade revisions.
   * - G9
     - The plan gave no new chain lengths and did not say that the added
       valid bits are reset.
     - low
     - The plan gives the lengths and the reset of every added valid bit.
     - Scan flush and four-state reset checks on both grade revisions.

Spare cells and ECO 2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With islands only west and east of the SRAM column, a tap in the middle
       of a corridor lies 447 um or more from a spare, about 90 fF of stub and
       0.4 to 0.6 ns on a drive-1 cell at the slow corner, more than the
       grade's slack. The column holds about a quarter of the placeable area,
       the corner turn's capture, bank select and write logic among it.
     - high
     - Islands stand in every band of rows of every region: the three corridors
       and the middle gap of the column hold 40 of the 96.
     - The spare stage's island table by region and band
       (``build/REV/spares.tsv``, runs/2026-12-21-spares.rst) and the measured
       distance to the nearest island (``flow/spare_coverage.py``).
   * - S2
     - A pitch taken from how far a buffered change net can run in a period
       allows islands millimetres apart. What binds is the stub on the tapped
       net, whose driver cannot be resized: 100 um is about 19 fF, 0.10 to 0.16
       ns on a drive-1 cell, the base's whole worst slack in 2.0.
     - high
     - The pitch of each region comes from its stub budget (5th percentile of
       the slack of its drive-1 nets less 0.1 ns, at 1.6 ps per um), denser
       where changes land. The ECO stage times each tapped net with its stub
       before routing and stops below 0.05 ns.
     - ``flow/spares_budget.tcl`` on the 2.0 base; the ECO 2 stage's tap table
       in runs/2026-12-21-eco2.rst.
   * - S3
     - The ECO 1 targets, the revisions and the grade's drop-in check all build
       the released base in one folder, and the ECO 1 source copy is rewritten
       by a rule that the grade's bench and power run read. Two makes started
       side by side from an empty build folder write one database at once.
     - medium
     - ``make signoff`` first makes every shared build once, in dependency
       order (released layouts, source copies, ECO 1, grade, ECO 2), then runs
       the eight sign-off runs side by side, each in its own folders.
     - The 2.1 release run from a clean checkout with the 1.x checksums
       compared (doc/release.rst).
   * - S4
     - The grade's layouts with spare cells keep the names and folders of 2.0's
       grade, so a comparison of the grade's views with 2.0's checksums fails
       at the end of every ``make signoff``.
     - medium
     - 2.0's grade views were rebuilt in a clean copy of its release commit
       with its own build folder and compared there, up to release 3.0
       (``make check-release-2.0`` at c9a64c3). 2.1's grade and ECO 2 views
       got checksums of their own, and release 3.1 gives new ones to all ten
       builds.
     - The checksum comparisons at the end of the 2.1 release run.
   * - S5
     - With the spare flops' reset tied inactive, test mode no longer controls
       every reset pin, and a change would have to tap a reset net that the
       flow has filled to the fanout limit of 8, which took a new buffer in ECO
       1's final.
     - medium
     - Every spare flop is reset from the start by its domain's reset net, so
       the flow's buffering covers it. With its data input tied low it changes
       no function.
     - The four-state reset check and the scan flush through every chain on
       both grade revisions; ECO 2's frozen check (no cell added).
   * - P1
     - If the set path started at a port, the flag's flop at the register file
       would leave the frame start 0.67 ns after its input delay, through 1.0
       ns of new logic and wire.
     - high
     - The taps are register outputs: the frame start and the loaded zone come
       from the input stage's pin and skid registers, its frame state and the
       back-pressure chain, so the set path has a full period. The plan says
       so, and the ECO stage reports the path before routing.
     - The ECO 2 stage's pre-route report of the set path
       (runs/2026-12-21-eco2.rst) and sign-off slack of both ECO 2 layouts.
   * - P2
     - The stacked drive-1 cells (NOR2, AOI21, OAI21) lose about 2.7 ps per um
       of stub, not 1.6, which cuts their reach to about 110 um against pitches
       of 120 to 250 um.
     - high
     - Kept as a stated trade-off: a pitch from 2.7 ps per um would take about
       170 islands and the final past the outline's 54%. A tap on such a driver
       among the least-slack 5% of nets beyond 110 um takes a buffered copy or
       its register output, and the ECO stage stops before routing if a tap
       keeps less than 0.05 ns.
     - The plan's pitch section; the ECO 2 tap table.
   * - P3
     - An island can stand a third of the pitch off its centre, and the bus
       zone's corners lie further from an island of each domain than the plan's
       120 um.
     - medium
     - The distance from every placed cell to the nearest ``clk`` island is
       measured on the routed layouts and given by region and zone.
     - ``flow/spare_coverage.py`` in runs/2026-12-21-spares.rst.
   * - P4
     - A mux at the read data flop's input equals the RTL's OR only if that
       flop holds by no loop of its own and the old bit 3 is 0 whenever the
       decode selects ``STATUS``.
     - medium
     - The plan script checks both (no path from the flop's output to its
       input, old bit 3 at 0 in every simulated ``STATUS`` read) and stops
       otherwise.
     - ``flow/eco2_plan.py`` output in runs/2026-12-21-eco2.rst; ``make
       equivalence-eco2`` and sign-off's ``equiv`` and ``rtl`` on both ECO 2
       layouts.
   * - P5
     - The plan did not say how the equivalence checks treat 96 spare flops
       that the RTL lacks, a used flop named after its island, or the do-not-
       touch mark on the spares.
     - medium
     - The plan states it: spare flops hold 0 and feed only scan inputs, so
       they change no compared point; the used flop is matched by function; the
       ECO stage lifts the mark only on the spares it uses and sets it again.
     - The early trial on the grade with spares (design, equiv and rtl passed,
       runs/2026-12-21-spares.rst) and the ECO 2 equivalence runs.
   * - P6
     - Leaving ``clock_tree`` out of the frozen table would let clock wires
       move in the ECO route, where hold cannot be repaired.
     - medium
     - The ECO route destroys only the wires of nets whose pins change, and
       ``clock_tree`` is kept in the frozen table.
     - The frozen report of both ECO 2 sign-off runs; fast-corner hold.
   * - P7
     - No fallback was given where synthesis has no single write strobe shared
       by the clears.
     - low
     - The plan script takes a strobe of one or two nets, and the change the
       decomposition that the plan gives for two.
     - ``flow/eco2_plan.py`` output; the bench's clear-racing-set cases.
   * - P8
     - Fill was used both for filler cells and for metal fill.
     - low
     - The plan says that the block has no metal fill, and that filler cells
       stay in place through the change.
     - The frozen ``base_layers`` line of both ECO 2 sign-off runs.
   * - P9
     - The spare flops' clock and reset nets are chosen by rule, and a reset
       from another tree could release the flag a cycle after the frame logic.
     - low
     - Spare flops hang on the ungated clock root and the reset net of their
       domain; the plan script checks that the used flop's reset comes from the
       same tree as the other ``STATUS`` bits.
     - ``flow/eco2_plan.py`` output; the four-state reset check; the ECO 2
       bench's first-cycle cases after each reset.
   * - P10
     - The plan named no antenna command for the change, and the usual antenna
       repair adds diodes.
     - low
     - The ECO stage never calls the antenna repair; an antenna violation after
       its route stops it.
     - The ECO 2 stage log and the antenna check of both ECO 2 sign-off runs.

Findings of release 2.1
-----------------------

These items come from the release 2.1 run and its record, not from a
reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ECO 2 final's sign-off compared its layout with a fresh synthesis
       of the patched RTL. Synthesis maps the flat design anew after any
       change and built the final's calibration and phase factor products
       in another form, so the prover left 88 registers undecided and the
       layout was not signed off.
     - high
     - The reference of both ECO 2 layouts is the grade's synthesized
       netlist with the change added by ``flow/eco2_logical.py``. The
       project's equivalence run proves it equal to the patched RTL in full,
       inside ``make signoff-eco2`` and in CI, with a bad twin that must be
       refused.
     - runs/2026-12-21-eco2-reference.rst; ``make
       equivalence-eco2-reference`` and ``-bad`` for both revisions; sign-off
       ``equiv`` of both ECO 2 layouts.
   * - R2
     - The grade final's setup slack fell from +0.205 to +0.078 ns with the
       spare cells, and the cause was not read.
     - medium
     - The worst paths of 2.0 and 2.1 were compared. Both run through the
       corner turn's read merge across an SRAM row, on different inputs, so
       the loss is placement noise. The clock stage's short SRAM clock lead
       in the 2.1 final is listed for the next respin.
     - runs/2026-12-21-spares-slack.rst.
   * - R3
     - The islands' pitch rested on the 2.0 layouts' slack.
     - medium
     - The stub budget was measured again on both 2.1 layouts, and the
       integration notes give the reach per region for the next metal-only
       change. The east pitch (190 um) now exceeds the final's east reach
       (188 um), which is listed for the next respin.
     - ``make spares-budget`` in runs/2026-12-21-spares-slack.rst.
   * - R4
     - The base's static drop fell from 0.15% to 0.10% on the same grid with
       more power, unexplained.
     - low
     - The 2.0 figure came from one clock-tree ``buf_16`` beside an SRAM,
       which 2.1 replaced with a ``buf_8``.
     - runs/2026-12-21-spares-slack.rst.
   * - R5
     - The ECO 2 final had only a ``--record`` run of its figures' checks
       before the release run.
     - medium
     - Every layout of a release run has a whole development sign-off run
       first.
     - The development runs named in doc/release.rst, Release 2.2.
   * - R6
     - The stricter antenna deck's exit status was not kept, and the ECO 1
       GDS files had not been run.
     - low
     - Each run keeps its exit status and report path in the record. Both
       ECO 1 GDS files were run.
     - runs/2026-12-20-strict-antenna.rst, ECO 1 layouts.
   * - R7
     - The release run's checksum comparison had an empty build root and was
       made by hand.
     - low
     - The build root is set before use, and ``make signoff`` prints the
       lines of the 1.1, 2.0 and 2.1 comparisons.
     - The release 2.2 run's log.

Review of the power plan
------------------------

The section Power on the streaming workload of the plan was reviewed twice.
A first reader of its draft, which set the target from the whole-run figure
and took the transforms' delay lines as the first candidate, gave L1 to L4,
and the section was written again from a measured breakdown. A second
reader, given only the statement of work, the request for release 2.3 and
the rewritten section, recomputed its estimates from the per-instance power
and activity of the windowed runs, timed the SRAM candidate on both finals
with the gates placed in memory, and worked the idle and test modes through
the RTL. That reader gave L5 to L14, which the section now takes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The reported power averaged the whole workload run, in which the host
       configures the block for about two thirds of the time. At one
       calibration read and one corner-turn write and read a cycle the SRAMs
       alone draw about 12 mW while samples flow, against 4.60 mW in the
       1.0 figure, so a spin that stopped clocks while ``CTRL.enable`` is
       clear could meet a bound with its streaming power unchanged.
     - high
     - The power and IR checks take the steady state alone, from the first
       beam of the first frame to the last sample of the last frame; the
       configuration and idle states are measured apart.
     - runs/2026-12-22-power-window.rst; ``make check-power-window`` and
       its bad case in CI; release 2.3's run.
   * - L2
     - The draft's first candidate, delay lines written in place, is what
       the transforms already do: each slot has its own clock gate, and in
       the row transform's first stage one slot of 34 flops takes an edge in
       a cycle.
     - high
     - The candidate is gone. The plan states the existing power structure,
       and the candidates come from a measured breakdown by group and unit.
     - The breakdown in runs/2026-12-22-power-window.rst (stage a's slots
       pass 6.2% of the edges).
   * - L3
     - The wrapper ties ``A_REN`` to the inverse of ``write`` on an ungated
       ``A_CLK``, so an SRAM without an access draws 0.3024 pJ an edge
       with ``A_REN`` high.
     - medium
     - A candidate: ``A_REN`` and ``A_WEN`` only on an access, with its
       counted saving and timing cost.
     - ``make sram-energy``; the spin's sign-off if it is taken.
   * - L4
     - Both revisions share one configuration, so one power bound at the
       final's target lets the base pass well below its own, and one at the
       base's fails a final that meets its own.
     - medium
     - A ``power_mw`` bound per revision, decided when the spin's limits are
       locked.
     - The spin's locked limits, validated with its configuration.
   * - L5
     - The power analysis weighs each SRAM clock state by the product of the
       ``A_MEN``, ``A_WEN`` and ``A_REN`` shares. With ``A_REN`` on an
       access only, a calibration SRAM's read state falls from 0.25 to
       0.0625 of the edges in that weighting: sign-off would read the
       change as 7.94 mW (1.x) and 9.33 mW (grade) against 0.46 and 0.55 mW
       counted. Its SRAM figure today is 1.43 mW low (1.x), because
       ``A_REN`` is the inverse of ``A_WEN``.
     - high
     - The SRAMs' clock-edge energy is counted edge by edge in the window
       (``scripts/sram_energy.py``), the plan quotes it beside sign-off's,
       and the spin's target bounds the power outside the SRAMs.
     - ``make sram-energy`` (12.37 mW counted against 10.94 mW weighted in
       the 1.x window) and ``make check-sram-energy-bad``.
   * - L6
     - The SRAM candidate's idle saving took 0.3024 pJ for every SRAM, but
       the empty corner turn holds ``A_WEN`` high on its eight SRAMs, at
       0.5036 pJ an edge.
     - medium
     - Idle saving 0.73 mW (1.x) and 0.86 mW (grade), the SRAMs' whole idle
       power.
     - ``make sram-energy``, state ``off``.
   * - L7
     - The AHB-Lite candidate gated ``hclk``, but 82 of the 129 free-running
       flops are on ``clk`` (0.50 mW), and the 47 on ``hclk`` draw 0.10 mW.
       A gate on ``hsel`` would stop the slave in a waited read followed by
       IDLE with ``hsel`` low, with ``hreadyout`` low for good, and after
       ``hresetn`` before it settles.
     - medium
     - Gates on the ``clk`` side, on the bridge's write strobe and the frame
       events (about 0.45 mW); an ``hclk`` gate would need ``hsel | state !=
       IDLE | ~settled``.
     - Not run: the spin's AHB-Lite runs with a waited read then IDLE, and
       each reset alone.
   * - L8
     - The idle clock stop lost the first frame after a stop: with the
       capture of ``smp_valid`` on the stopped tree, ``smp_ready`` stays high,
       the first sample is taken and not captured, and the frame never
       opens. Opening the gate from ``smp_valid`` leaves a few tenths of a
       nanosecond, since the input arrives 4.67 ns after the clock.
     - high
     - The capture, its skid, ``smp_ready`` and the frame opening stay on the
       free clock and open the gates from the captured valid; the wake-up
       cycles count against the 1,200-cycle first-beam bound.
     - Not run: the spin's bench cases with a frame one cycle after the gate
       shuts, in both idle states, and a reset of each domain while stopped.
   * - L9
     - A gate that holds the spare flops' clock shut would stop scan shift
       through the chains that they are on.
     - medium
     - The gate takes ``test_enable`` on ``scan_en``.
     - Not run: the scan shift check on the spin's grade layouts.
   * - L10
     - "Hold only gains" is false for the SRAM candidate: with the gates
       placed in memory, hold at an ``A_WEN`` pin falls by up to 0.013 ns
       (ECO 1 final, fast corner) and 0.35 ns (grade final), and the
       kit's ``A_REN`` hold is larger than ``A_MEN``'s. Four of the 24
       gates are needless.
     - low
     - 20 gates, the hold cost stated; the slack script checks setup and
       hold at both corners.
     - ``scripts/sram_control_slack.tcl`` on both finals.
   * - L11
     - The clock trial's figures took the first of two runs on both finals,
       although the reruns gave -3.69 and -4.11 mW against -2.99 and -5.07.
     - low
     - Mean and half range of the two runs; the target uses the lower end.
     - The trials' table in the plan; a third run on each final before the
       spin's limits are locked.
   * - L12
     - The repair share counted only the rebuffers (3.42 mW) and left out
       775 fanout, 530 hold, 145 slew and 74 capacitance buffers.
     - low
     - Repair power by class from the routed figures: 4.79 mW (ECO 1
       final) and 5.66 mW (grade final).
     - ``scripts/power_breakdown.py``, its table of cells added in layout.
   * - L13
     - The target did not bind the work it was to drive: in sign-off's
       weighting the SRAM change alone takes the final from 87.53 to about
       79.6 mW, under the proposed bound, and the base's margin (0.3 mW) was
       below the layout noise, with the noise borrowed from the final.
     - high
     - The bound is on sign-off's power outside the SRAMs, the SRAMs are held
       by their counted energy, and the clock trial is repeated on the base
       before the limits are locked.
     - The clock trial on the 1.x base, once (-4.30 mW at the clock tree
       stage, runs/2026-12-22-power-window.rst). Not run: sign-off ``--only
       power`` on scratch builds of the candidates, one revision at a time,
       when the spin starts.
   * - L14
     - The idle clock network figure (4.98 mW) looked like the analysis's
       combinational group, whose clock group is empty with no clock
       defined; the grade final's premultiplier has 330 free-running flops,
       not 265.
     - low
     - The figure is the script's own class of clock cells, and the plan
       says so; the grade's count is given.
     - ``summary.json`` of ``make power-states``.

Review of the low-power spin
----------------------------

Before the limits of the spin were locked, a review of its configuration
and targets gave P1 to P5, phrased here afresh. The plan's section
Low-power spin of the 139.264 MHz product was then reviewed by a reader
given only the statement of work, the request for the spin and that
section. The reader modelled the section's idle gate on the released RTL
with ECO 1 in a simulation, with the same bench and an always-open gate as
the control, worked the idle, reset, scan, host and back-pressure cases
through it and recomputed the budgets. That reader gave P6 to P11, which
the section now takes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A trial configuration of the spin took release 1.0's design
       description, RTL, bench and window and had no ``[frozen]`` table. It
       would run the 1.0 bench on RTL without the STATUS saturation flag,
       fail equivalence once ``A_REN`` is gated in the netlist only, and
       pass a square die of the same area or a changed pin order.
     - high
     - The spin's configuration has its own design description over the
       patched copy of the 1.1 sources, the locked 1.1 bench with its cases
       and workload, its own window, and ``[frozen]`` on ports, pins, pin
       order and outline against the released layout of the same revision.
     - CI's ``signoff run --only lock,design,bench,mutants,coverage`` of both
       spin revisions; frozen and equivalence in their sign-off; ``make
       check-power-window``.
   * - P2
     - A counted SRAM bound of 11.9 mW fails the SRAM change itself, which
       counts 11.904 mW in the window (12.367 mW released).
     - medium
     - The counted bound is 11.95 mW, and no bound is set on sign-off's
       SRAM figure, which its weighting would meet without the saving.
     - ``make sram-energy`` on the spin's layouts in the release run, with
       ``check-sram-energy-bad``.
   * - P3
     - The base's bound took its one clock trial (-4.30 mW) with no half
       range, while the final's added 0.35 mW; with the finals' spread the
       base would land at 68.1 to 68.6 mW with every change made.
     - medium
     - One rule for both revisions: the reachable figure plus the half range
       (the 1.x final's 0.35 mW for the base) and 0.7 mW of layout noise,
       68.2 and 72.3 mW. The base's trial is run again and the finals' third
       runs are made before the layouts.
     - The locked limits; the trial record of the spin.
   * - P4
     - With ``CTRL.enable`` clear the front-end may hold ``smp_valid`` high
       with a sample waiting. ``smp_ready`` stays low, but the captured
       valid is high in every cycle, so a gate opened by it never shuts and
       the block draws about 9 mW in a state that an idle bench without a
       sample never makes.
     - high
     - The gate opens from a captured transfer (valid and ready), and the
       idle target holds in a third state with a sample held at the port.
     - The ``held`` state of ``make check-idle-power``; the spin bench's
       ``held_sample`` case.
   * - P5
     - The power outside the SRAMs plus their counted clock-edge energy
       leaves out the SRAMs' data and address pins (about 1.6 mW), and after
       the SRAM change sign-off's weighting reads the SRAMs near 4.6 mW
       against about 13.5 mW, so the drop at streaming power misses about
       9 mW in the SRAM column.
     - medium
     - The top is given ``power_mw`` plus the counted less the weighted SRAM
       clock-edge energy, and the IR check takes the difference through
       ``[power] macro_mw`` once a run shows that the setting leaves the
       power outside the SRAMs unchanged.
     - The spin's power and IR runs with and without the setting; the
       integration notes.
   * - P6
     - A calibration access while the gate is shut never completes: the
       bridge's request lasts one cycle, the pending access behind the gate
       never gets its edge, ``host_cal_done`` never rises, and the bus waits
       for good (over 2,000 ``hclk`` cycles in the model; only ``rst_n``
       clears it). With a term for the pending access alone, the done pulse
       stays high and each read returns the word before.
     - high
     - The enable holds the whole access in flight: the request, the
       pending access, its capture strobes and ``host_cal_done``.
     - The spin bench's ``stopped_writes`` and ``waited_read`` cases; the
       lockstep run of the spin against 1.1 under the locked bench, which
       fails in every run with the term dropped; assertion
       ``idle_wakes_on_host``.
   * - P7
     - ``frame_done`` behind the gate stays high once the gate shuts after
       the last beam, so the free-clock register file counts a frame on
       every edge (FRAME_COUNT 210 after one frame and 200 idle cycles in the
       model).
     - high
     - ``frame_done`` is a term of the enable, and the plan names the pulses
       behind the gate that free-clock logic reads.
     - The lockstep run (every run fails with the term dropped); the spin
       bench's register reads after drains and in the first cycle after the
       gate shuts.
   * - P8
     - The ``buf_4`` and ``buf_8`` tree left one SRAM clock pin 0.199 ns late
       against the registers in the base's clock trial, and the section had
       no step that restores the lead below the new gate.
     - medium
     - Each SRAM clock pin hangs on a net below the gate that leads by 0 to
       0.4 ns, or on a buffer fed from an earlier net of that tree; the lead
       is printed at the clock tree stage and bounded after routing.
     - The clock tree stage's report and ``make check-clock-latency`` on
       both spin layouts; sign-off's hold at the fast corner.
   * - P9
     - The spare gates hang on an unnamed branch: on the datapath's gated
       clock a register added later in the bus zone misses a host clear
       written while stopped; on the free clock the free tree must reach
       every region and toggles while idle.
     - medium
     - Outside the bus zone the ``clk`` islands' gates hang on the idle
       gate's output, in the bus zone on the free ``clk`` and ``hclk``.
     - ``scripts/check_spares.py --gated``, which checks each gate's branch.
   * - P10
     - The idle estimate took 0.011 pJ a flop an edge, a quarter of the
       released rate (0.042 pJ a cycle), left out the ``hclk`` side and the
       free clock gate pins, and gave the configuration phase 1 to 2 mW
       although the gate opens for about 15% of its cycles.
     - low
     - About 1.1 mW in each idle state and 2.3 to 2.6 mW while
       configuring, from the released rates; the measured figures replace
       them.
     - ``make check-idle-power`` on both spin layouts.
   * - P11
     - Moving the corner turn's read merge can save about 0.1 mW of repair
       buffer power, since its 256 bank output nets switch 0.05 mW, which is
       inside the layout noise.
     - low
     - The repair buffers are ranked by their own power and their net's
       unit before the trial, and the trial aims where the power is.
     - The ranking and the trial in the spin's trial record.
