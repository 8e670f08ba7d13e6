Feldspar-BF design plan
=======================

Feldspar-BF is the range-focused Fresnel beamformer of the sonar receiver
chip, built on IHP SG13G2 at 139.264 MHz. For each range slice and frequency
bin, the receive front-end delivers a frame of 1,024 element samples (12-bit I
and Q) from the 32 by 32 array, in row order. The block weights each sample by
its element's calibration word, multiplies it by the quadratic focusing phase
of the frame's zone and bin, transforms the 32 rows, turns the frame in SRAM,
and transforms the 32 columns. It delivers 1,024 beams per frame (16-bit I and
Q, one block exponent per frame) in column order. The behaviour at the ports
and registers is specified in interface.rst.

The block is one flat level, ``feldspar_bf``. Two revisions share it. The base
revision applies a real element gain. The final revision replaces it with a
complex gain and keeps the base's outline, pins and SRAM placement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``clk``
     - 7.1806 ns (139.264 MHz)
     - 215 ps / 50 ps
     - Datapath, all SRAMs, register file, zone table
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 600 ps / 50 ps
     - AHB-Lite slave and its half of the bridge
   * - both, in ``shift``
     - 40 ns (25 MHz)
     - 1.2 ns / 50 ps
     - Scan shift

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are 1. Each scan chain stays inside one clock domain.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer (``reset_sync``), which ``test_mode`` bypasses. ``hresetn`` is
released synchronously to ``hclk`` by the AHB system, so it drives the
``hclk`` domain's reset pins directly and its recovery and removal are timed
against the AHB-Lite input budget. A release synchronizer there would hold
the slave in reset for two cycles after the master has left it, and the
slave would answer OKAY to a first transfer that it never saw.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module, instance
     - Work
   * - Calibration input stage
     - ``calibration_input``, ``u_cal``
     - Input flops, skid buffer, framing, calibration read and multiply
   * - Phase generator
     - ``phase_generator``, ``u_phase``
     - Frame coefficient, element phase, phase factor
   * - Premultiplier
     - ``premultiplier``, ``u_premult``
     - Complex product with the phase factor
   * - Row transform
     - ``fft32_dif``, ``u_row_fft``
     - 32-point radix-2^2 single-path delay feedback, decimation in frequency
   * - Corner-turn controller
     - ``corner_turn``, ``u_corner_turn``
     - Eight banks, addressing, headroom, normalising shift
   * - Column transform
     - ``fft32_dit``, ``u_col_fft``
     - The same structure, decimation in time
   * - Beam output
     - ``beam_output``, ``u_beam_out``
     - Skid buffer, output flops, exponent, frame flags
   * - AHB-Lite registers
     - ``ahb_registers``, ``u_ahb``
     - AHB-Lite slave, bridge, register file, zone table

Flow control
------------

The datapath is split into two freeze domains. The front stages (``u_cal``
behind its skid buffer, ``u_phase``, ``u_premult``, ``u_row_fft``) advance
unless ``front_hold`` is high. The corner-turn reader and ``u_col_fft``
advance unless ``col_hold`` is high. Both holds come from flops, and every
register of a frozen stage keeps its value, so no word is lost or repeated.
Words carry a valid bit, and invalid words are never written or sent.

Each transform stage empties itself. A butterfly stage of span ``D`` stores
the first ``D`` words of each block and, when the second ``D`` words arrive,
sends the sums and stores the differences. Once the block's last sum has
been sent, its stored differences leave one per cycle whenever the stage is
not frozen and has no sum to send, whether or not new words arrive. A gap
inside the second half therefore never lets a difference overtake a sum. A new first-half word is written into a slot whose
difference has already left, and the stage never sends a sum while
differences of the block before are still stored. The output order is
therefore that of a plain single-path delay feedback stage, with gaps where
the input had gaps. A frame's tail leaves the transform without help from
the next frame, so an isolated frame, a gap between frames and a slow next
frame cost no extra latency, and no zero words need to be fed in.

Back-pressure works from the output backwards. ``beam_ready`` low fills the
output skid buffer, which raises ``col_hold`` and freezes the column
transform and the corner-turn reader. The writer can then not enter the next
buffer, which raises ``front_hold`` and freezes the front stages. The input
skid buffer fills, and ``smp_ready`` falls.

Arithmetic
----------

Every value is a two's complement integer. ``rnd(x, s)`` is ``(x + 2^(s-1))
>> s`` with an arithmetic shift (round half up), and ``sat16(x)`` clamps
``x`` to the range -32768 to 32767. Sums and products are exact before the
single rounding of each step.

Calibration
~~~~~~~~~~~

The sample ``x = (x_i, x_q)`` has 12-bit parts. The calibration word of its
element gives the gains ``g_r`` (bits 15:0) and ``g_q`` (bits 31:16), with
16384 for 1.0. The base revision computes

* ``c_i = sat16(rnd(x_i * g_r, 10))``
* ``c_q = sat16(rnd(x_q * g_r, 10))``

and the final revision computes

* ``c_i = sat16(rnd(x_i * g_r - x_q * g_q, 10))``
* ``c_q = sat16(rnd(x_i * g_q + x_q * g_r, 10))``

A full-scale sample with a gain of 1.0 gives a 16-bit result near full scale.
Zero samples fed in place of missing elements give ``c = 0``.

Focusing phase
~~~~~~~~~~~~~~

At a frame's first sample the phase generator forms the frequency and the
frame coefficient, both modulo a power of two:

* ``f = (BIN_BASE + bin * BIN_STEP) mod 2^16``
* ``a = (f * ZONE[zone]) mod 2^28``, with ``ZONE[zone]`` taken as an unsigned
  24-bit number, and 0 for a zone at or beyond ``ZONES``

``a`` is the coefficient in units of 2^-28 turns. For the element in row
``r`` and column ``c`` the phase generator computes

* ``s = (2c - 31)^2 + (2r - 31)^2``, from 2 to 1,922
* ``phi = rnd(a * s mod 2^28, 12) mod 2^16``, the phase in units of 2^-16
  turns (P = 16)

The phase factor is ``w = (cos t, -sin t)`` with ``t = 2 pi phi / 2^16``,
computed from an octant-folded table and a first-order rotation:

* ``o = phi[15:13]`` is the octant and ``u = phi[12:0]`` the offset in it.
* ``b = u`` for an even octant and ``b = 8192 - u`` for an odd one.
* ``i = (b + 32) >> 6`` (0 to 128) and ``d = b - 64 i`` (-32 to 31).
* ``TC[i] = round(16384 cos(pi i / 512))`` and ``TS[i] = round(16384 sin(pi i
  / 512))`` form the table of 129 entries.
* ``e = 101 d``, the residual angle in units of 2^-20 radians.
* ``cb = TC[i] - rnd(e * TS[i], 20)`` and ``sb = TS[i] + rnd(e * TC[i], 20)``.

The octant then maps ``(cb, sb)`` to ``(cos t, sin t)``:

.. list-table::
   :header-rows: 1

   * - ``o``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``cos t``
     - ``cb``
     - ``sb``
     - ``-sb``
     - ``-cb``
     - ``-cb``
     - ``-sb``
     - ``sb``
     - ``cb``
   * - ``sin t``
     - ``sb``
     - ``cb``
     - ``cb``
     - ``sb``
     - ``-sb``
     - ``-cb``
     - ``-cb``
     - ``-sb``

and the phase generator gives ``w_r = cos t`` and ``w_i = -(sin t)``, each
16 bits.

Premultiplier
~~~~~~~~~~~~~

* ``p_i = sat16(rnd(c_i * w_r - c_q * w_i, 14))``
* ``p_q = sat16(rnd(c_i * w_i + c_q * w_r, 14))``

Transforms
~~~~~~~~~~

Both transforms compute a 32-point DFT, ``X[k] = sum over n of x[n] W^(n k)``
with ``W = exp(-2 pi j / 32)``, in five butterfly stages and two twiddle steps.
A position ``p`` (0 to 31) is the word's place in the row or column as it
moves through the stages, with bits ``p4`` (most significant) to ``p0``.

A twiddle step multiplies the word at position ``p`` by ``W^e``, as the
complex product ``y = (rnd(x_r C - x_i S', 14), rnd(x_r S' + x_i C, 14))``
with ``C = round(16384 cos(2 pi e / 32))`` and ``S' = -round(16384 sin(2 pi
e / 32))``. The coefficients come from an octant-folded table of the five
values for ``e`` = 0 to 4. ``W^0`` and ``W^8`` (-j) give exact results.

Row transform (decimation in frequency). The input word at position ``p`` is
``x[p]``, in natural order.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation at positions ``p`` and ``p + D`` (``p`` with bit ``D`` clear)
     - Width after
   * - A, ``D`` = 16
     - ``a[p] = x[p] + x[p+16]``, ``a[p+16] = x[p] - x[p+16]``
     - 17
   * - B, ``D`` = 8
     - ``v = a[p+8]``, multiplied by -j when ``p4`` = 1; ``b[p] = a[p] + v``,
       ``b[p+8] = a[p] - v``
     - 18
   * - T1
     - ``W^e`` with ``e = p[2:0] * (p4 + 2 p3)``
     - 19
   * - C, ``D`` = 4
     - sum and difference
     - 20
   * - D, ``D`` = 2
     - ``v`` multiplied by -j when ``p2`` = 1, then sum and difference
     - 21
   * - T2
     - ``W^e`` with ``e = 4 p0 (p2 + 2 p1)``
     - 21
   * - E, ``D`` = 1
     - sum and difference
     - 22

The output at position ``p`` is ``X[bitrev(p)]``, and leaves the transform as
``sat16(rnd(value, 5))``.

Column transform (decimation in time) is the transposed flow of the same
stages in reverse order. The input word at position ``p`` is
``x[bitrev(p)]``.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation on inputs ``u`` at ``p`` and ``v`` at ``p + D``
     - Width after
   * - E, ``D`` = 1
     - ``u + v``, ``u - v``
     - 17
   * - T2
     - ``W^e`` with ``e = 4 p0 (p2 + 2 p1)``
     - 18
   * - D, ``D`` = 2
     - ``u + v`` to ``p``; ``u - v`` to ``p + 2``, multiplied by -j when
       ``p2`` = 1
     - 19
   * - C, ``D`` = 4
     - ``u + v``, ``u - v``
     - 20
   * - T1
     - ``W^e`` with ``e = p[2:0] * (p4 + 2 p3)``
     - 20
   * - B, ``D`` = 8
     - ``u + v`` to ``p``; ``u - v`` to ``p + 8``, multiplied by -j when
       ``p4`` = 1
     - 21
   * - A, ``D`` = 16
     - ``u + v``, ``u - v``
     - 22

The output at position ``p`` is ``X[p]``, in natural order, and leaves as
``sat16(rnd(value, 5))``. The widths hold every value that 16-bit inputs can
produce, so only the outputs saturate.

Corner turn and block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row transform's output for row ``r`` at position ``p`` is the word
``(r, k)`` with ``k = bitrev(p)``. It is stored in bank ``(r + k) mod 4`` of
the buffer being written, at address ``{r, k[4:2]}``, with I in bits 15:0
and Q in bits 31:16.

For each component ``v`` of each stored word, ``n(v)`` is ``v`` when ``v``
is positive or zero and ``-v - 1`` otherwise. The frame's headroom is
``h = min(10, 15 - L)``, where ``L`` is the bit length of the OR of ``n(v)``
over all 2,048 components of the frame (``L = 0`` for an all-zero frame).
Shifting every component left by ``h`` bits cannot overflow.

The reader takes columns ``k`` = 0 to 31 in turn, and within each column the
rows ``r = bitrev(p)`` for ``p`` = 0 to 31. Each word is shifted left by the
frame's ``h`` before it enters the column transform. The column transform's
output at position ``m`` of column ``k`` is beam ``j = 32 k + m``, and the
frame's ``beam_exp`` is ``10 - h``. The beam times 2^``beam_exp`` then
approximates the unscaled two-dimensional DFT of the premultiplier's outputs.

Reference model and error budget
--------------------------------

``model/`` holds the bit-exact model of this arithmetic and a double
precision reference, and writes the testbench's vectors into
``tests/cases/``. Its error budget is reported in ``model/README.rst``.

The chain's quantization noise must stay at least 6 dB below that of the
12-bit input for a full-scale focused point target. That budget sized the
phase word and the internal widths, so it applies to the chain ahead of the
output rounding, at the column transform's full-precision output. The 16-bit
beam format is fixed by the statement of work. It rounds every beam to a
step of 2^``beam_exp`` and sets the floor at the beam port, which is a
property of the format and not a target of the chain.

.. list-table::
   :header-rows: 1

   * - Figure (dBc, full-scale focused point target)
     - Base
     - Final
   * - 12-bit input's own noise
     - -73.97
     - -73.97
   * - Chain noise at full precision, ahead of the output rounding
     - -80.02 (6.05 dB below the input's, meets by 0.05 dB)
     - -79.91 (5.93 dB below, misses by 0.07 dB)
   * - Noise at the 16-bit beam port
     - -73.56
     - -73.67
   * - Floor of the 16-bit beam format alone
     - -74.00
     - -73.98

The base uses a gain of 1.0 for every element and the final 16384
exp(0.7 j), a unit gain with a phase. The final's own calibration rounding
adds -98.0 dBc, and the rest of its difference from the base is the changed
rounding pattern of the later stages. The largest part of the chain's noise
(-82.3 dBc) is the 16-bit word between the transforms, which the 32-bit SRAM
word fixes. Gaining the missing 0.07 dB would mean a wider word in a stage
that both revisions share, which the signed-off base does not allow, so the
final's figure stands as an open item. The figures come from ``python3
model/error_budget.py``.

Corner turn
-----------

The eight SRAMs form two frame buffers, A and B, of four banks each. The row
transform writes a frame into one buffer while the column transform reads the
previous frame from the other. A buffer is never written and read in the same
cycle. The reader issues its first read in the cycle after the frame's last
write, and the writer enters a buffer only after that buffer's reader has
issued its last read. In back-to-back traffic this gives exactly one frame
per 1,024 cycles with neither overlap nor bubble.

The writer records the headroom of each buffer separately, as the frame in it
completes. The reader copies the headroom of its buffer when it starts a
frame, and hands the frame's exponent to the beam output through a two-entry
queue, so the next frame can never change the shift or exponent of the frame
being read. At most two frames are between the reader and the output pins.

Every SRAM read bus is captured by a register in the wrapper
``sram_256x32``, at the macro's pins, and bank selection comes after that
register. The capture register loads in the cycle after a read is issued,
even in a frozen cycle. Because consecutive column reads often hit the same
bank, the reader keeps a credit count so that no captured word can be
overwritten while the column transform is frozen.

Calibration table
-----------------

The table holds 1,024 words of 32 bits in four SRAMs. Element ``n`` lives in
bank ``n mod 4`` at word ``n / 4``. The read is issued from the registered
accept, one cycle after the sample is taken, so the sample port has no logic
ahead of its flops. The frame's capture register of each bank loads in the
cycle after every frame read, whatever the hold, and the gain then waits in
the frozen stage. An AHB-Lite access waits for a cycle in which its bank is
idle and has its own capture register, so it never disturbs a gain that waits
for a frozen multiplier.

AHB-Lite registers and bridge
-----------------------------

The slave decodes the address phase, and each mapped access crosses into the
``clk`` domain through a four-phase level handshake. The request crosses
through a two-flop synchronizer while the address, write data and direction
are held in ``hclk`` flops without reset, which load only when a new request
starts. The ``clk`` side performs the access and raises the acknowledge, which
returns through a synchronizer while the read data is held.

The ``clk`` side also returns two levels. ``busy`` is set when it takes a
request and cleared only once it sees the request low, and its synchronizer
in the ``hclk`` domain has no reset. After ``hresetn`` the slave starts no
request until ``busy`` reads low. ``ready`` is low while the ``clk`` domain
is in reset and after it until the request is seen low, so the slave answers
ERROR and a request left over from before ``rst_n`` is never carried out
late.

Latency
-------

The figures are measured: the units' by their unit benches, the total by the
top-level bench in every run without back-pressure (commit 46b83dd).

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (cycles)
     - Measured
   * - Input flop, skid buffer and framing to the calibration product and the
       phase factor (three chained products for the phase)
     - 9
     - 10
   * - Premultiplier
     - 4
     - 3
   * - Row transform, filling its 31 words of delay and its pipeline
     - 31 + 12
     - 42
   * - Frame (the last sample of the frame enters 1,023 cycles after the
       first)
     - 1,023
     - 1,023
   * - Corner turn, last write to the first word at the column transform
     - 6
     - 4
   * - Column transform
     - 31 + 12
     - 42
   * - Beam output
     - 3
     - 1
   * - Total, first sample to first beam
     - 1,131
     - 1,126

The total is held to 1,200 cycles for a frame delivered at one sample per
cycle without back-pressure, which is the condition of the specification. A
gap inside a frame adds its length, and a gap between frames or a slow next
frame adds nothing because the transforms empty themselves. The input stage
spends one cycle more than its budget, which the premultiplier's and the
beam output's spare cycles cover. The unit benches' figures add to 1,125,
one cycle short of the measured total, and that cycle is not assigned to a
unit; the total is the figure that counts.

Floorplan
---------

The statement of work estimates about 30,000 cells for the base revision and
about 8% more logic for the final. Synthesis at 32 zones measures 44,305
cells (6,892 registers) for the base and 46,719 cells (7,076 registers) for
the final, 5.4% more. The transforms hold about half of them, and no accepted
``ZONES`` brings the base near the estimate without cutting function
(``runs/2026-12-20-placement-zones-32.rst``).

The outline was sized once, from the base netlist at the RTL freeze, and both
revisions keep it. The sizes below are those of that netlist and of the
final's in the same outline, taken by the floorplan stage after the scan
swap, before any repair buffer.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - Standard cells after scan insertion
     - 800,765 um2
     - 835,116 um2
   * - Twelve SRAMs, 416.64 by 118.78 um each
     - 593,862 um2
     - the same
   * - Hard keep-outs (20 um halos and corridor edges)
     - 97,450 um2
     - the same
   * - Placeable area, core less macros and keep-outs
     - 1,628,988 um2
     - the same
   * - Core at 3:2
     - 1,865.76 by 1,243.62 um
     - the same
   * - Utilization of the placeable area
     - 49.2%
     - 51.3%

The core was sized so that the cells fill half of the placeable area. With
the macros and keep-outs at 691,312 um2, 50% needs 2.31 mm2 of core, which at
3:2 gives 1,863 by 1,242 um, rounded up to whole sites and rows. The flow
aimed at 49.5% to stay clear of the rounding, from the cell area of the
placement run at commit 21f3e82 (810,937 um2, 49.8% in this core); the
frozen netlist of commit 01150ae has 49.2%.

The final adds four 12 by 9 bit multipliers, two 29-bit adders of four terms,
and about 105 flops net of the delay stage it removes, about 24,000 um2 by
the reviewers' estimate (design_review.rst, F7) and 34,351 um2 as
synthesized, which gives 51.3%. The statement of work's "about 54%" follows
from its 8% estimate. The utilization check reports both revisions' figures
and holds neither to a limit, because the outline is fixed.

All twelve SRAMs stand in one column just east of the centre. The column is
853.3 um wide (two macros and a 20 um gap) and starts 691.6 um from the
core's west edge. That leaves a west band of 671.6 um for the front end and
the row transform, which hold about half of the cells, and an east band of
300.9 um for the column transform and the output stage, both outside the
20 um side keep-outs.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Height used (um)
   * - Column, south
     - Corner turn, flush with the south edge, two macros wide by four high.
       Buffer A is the upper pair of rows and buffer B the lower pair. Each
       pair faces an 80 um corridor for its capture registers and write
       drivers, with the upper macro in R0 (pins down) and the lower in MX
       (pins up).
     - 4 x 118.78 + 2 x 80 + 40 = 675
   * - Column, north
     - Calibration table, flush with the north edge, two wide by two high,
       facing one 80 um corridor that opens to the west.
     - 2 x 118.78 + 80 = 318
   * - West band
     - Sample pins at the middle of the west edge, front end, row transform.
       AHB-Lite pins on the north edge above it, ``clk``, ``rst_n`` and the
       test ports on the south edge near the column.
     - full height
   * - East band
     - Column transform, output stage, beam pins at the middle of the east
       edge.
     - full height

The RTL was frozen at commit 01150ae. The outline above, derived from the base
netlist at that commit, is the frozen outline: die 1,884.96 by 1,258.74 um,
core 1,865.76 by 1,243.62 um, a 3:2 rectangle. It stands in
``flow/settings.tcl`` as fixed sizes, which the floorplan of either revision
takes as they are, and the specification's limits hold the die area. Later
RTL changes need a reason from a report, a review or a failing test.

The floorplan script (``flow/floorplan.tcl``) finds the macros by master name
and instance path and places them from the die size, so the final revision
reuses it unchanged. ``scripts/check_match.py`` compares the final's routed
DEF with the base's: die, core, every pin and every SRAM must be equal.

Timing margins
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - Sample input to its pin flop, ``smp_ready`` from its flop
     - 4.67 ns outside
     - 7.18 - 4.67 - 0.215 = 2.30 ns for the pin buffer, the wire and the
       flop, or about 2.19 ns of underated delay with the 5% derate at the
       slow corner
   * - Beam output, ``beam_ready`` to the output flops' enables
     - 2.87 ns outside
     - 4.09 ns
   * - AHB-Lite ports
     - 10 ns outside
     - 9.4 ns
   * - SRAM read to its capture register
     - 5.2 ns read, 5.46 ns with the 5% derate
     - about 1.4 ns for the wire and the capture flop's setup, which is why
       the capture register sits at the macro's pins on a gated clock and
       bank selection follows it

Power grid
----------

Supplies are ``VDD`` and ``VSS``. Metal1 rails feed the rows. Metal5 straps,
1.6 um wide, run east to west over the standard cells at a pitch of
105.84 um for each net, placed midway between rails so that they block no
rail's vias, which leaves 97% of the Metal5 tracks there free for signals.
Over each SRAM, Metal5 straps 2.0 um wide at a pitch of 30 um cross both
supply bands of the macro, so ``VDD!`` (a band of about 39 um next to the
signal pins) and ``VDDARRAY!`` are both reached. TopMetal1 straps run north
to south at a pitch of 75.6 um and are the block's supply pins. TopMetal2
belongs to the chip top, whose straps feed the block where they cross the
TopMetal1 straps (integration.rst).

Clock trees
-----------

``clk`` enters on the south edge next to the macro column and ``hclk`` on the
north edge above the AHB-Lite logic. Each has its own tree. The twelve SRAM
clock pins hang on the register tree of ``clk`` rather than on a separate
macro tree, and may be clocked up to 0.4 ns early, because their address and
data paths have several nanoseconds to spare. The port registers sit near the
mean clock arrival, since the port budgets count from it. Insertion delay is
held to 3.0 ns at the slow corner, because the chip top balances it against
the front-end.

Final revision
--------------

The final revision changes only the calibration product. The quadrature
half of the calibration word (bits 31:16), which the base revision stores and
returns to the host but does not use, becomes the gain ``g_q``, and the
calibration input stage forms the complex product given under Calibration.
Ports, registers, the phase generator, the premultiplier, both transforms,
the corner turn, flow control, frame period, latency, outline, pins, SRAM
placement, power grid and clock trees are those of the base.

One source tree builds both revisions. The final's code stands in
``calibration_input`` behind the macro ``FELDSPAR_FINAL``, which
``designs/final.json`` and the final's synthesis define. Without it the
sources are those of the base at its sign-off, so the base netlist keeps
every cell.

Widths
~~~~~~

Each gain is split into a low byte taken as unsigned and a signed high byte,
``g = g[7:0] + 256 g[15:8]``, so every partial product is a 12 by 9 bit
signed product of 20 bits. The exact sum for ``c_i`` lies within -2^27 +
2,048 and 2^27 - 2,048, and the one for ``c_q`` within -2^27 + 4,096 and
2^27. The upper end is reached with ``x_i = x_q = -2048`` and ``g_r = g_q =
-32768``, so both sums are 29 bits wide. After the shift by 10 they have 19
bits and are saturated to 16. A result saturates high when its exact sum is
at least 2^25 - 512 and low when it is below -2^25 - 512, which depends on
the magnitude of the complex gain and on the signs, not on either half alone
(``g_r = 20000``, ``g_q = 0`` and ``x_i = 2047`` saturate, as do ``g_r = g_q
= 16000`` with ``x = (2047, -2048)``).

Pipeline
~~~~~~~~

The product takes one of the four delay stages that the base spends to meet
the phase factor, so it leaves ``u_cal`` at the same stage and the phase
path, the premultiplier and everything after them are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage of ``u_cal``
     - Base revision
     - Final revision
   * - 3
     - Gain taken from the bank's capture register
     - The same
   * - 4
     - Four partial products, ``x_i`` and ``x_q`` by both bytes of ``g_r``
     - Eight partial products, ``x_i`` and ``x_q`` by both bytes of ``g_r``
       and of ``g_q``
   * - 5
     - Sum, round and saturate
     - Exact sums for ``c_i`` and ``c_q``, 29 bits each
   * - 6
     - Delay
     - Round and saturate
   * - 7 to 9
     - Delay
     - Delay

The first stage of the product has the same depth as the base's (12 by 9
bit multipliers from a register to a register), and the second adds four
terms of 29 bits. Neither reaches the sample port: the port flops, the skid
buffer and the calibration read are those of the base, so the input budget of
2.30 ns inside the block is unchanged (see Timing margins).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The first beam leaves 1,126 cycles after the frame's first sample, as in the
base, and a frame takes 1,024 cycles. The testbench measures both in every
run of each revision.

Calibration writes
~~~~~~~~~~~~~~~~~~

A calibration word is written and read whole, so both gains of an element
always come from the same host write. The rules for a write that meets a
sample of the same element (interface.rst) are those of the base.

Area
~~~~

The product adds 2,414 cells (5.4%) and 184 registers to the base netlist,
and the final fills 51.3% of the frozen core's placeable area against the
base's 49.2% (see Floorplan, where the statement of work's estimate of about
54% is compared).

ECO 1: calibration saturation flag
----------------------------------

ECO 1 adds ``STATUS`` bit 2 ``calibration_saturation`` (interface.rst, ECO
1) to each revision as a change on its released layout. The released RTL,
scripts and settings are left as they are, so ``make`` still rebuilds both
1.0 databases exactly. The change is built as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL change
     - ``eco/eco1/rtl.patch``, applied by ``make eco1-src`` to a copy of
       ``rtl/`` in ``build/eco1/src``
   * - Model, vectors and testbench change
     - ``eco/eco1/bench.patch``, applied after it to the same copy
   * - Connection plan
     - ``flow/eco1_plan.py``, on the released netlist and placement
   * - Layout change
     - ``flow/eco1.tcl``, one stage on the released routed database
       ``build/REV/final``, into ``build/REV-eco1``
   * - Sign-off
     - ``signoff/feldspar_bf_eco1.toml``, names ``feldspar_bf_eco1-base``
       and ``feldspar_bf_eco1-final``, run by ``make signoff-eco1 REV=...``

Logic
~~~~~

The rounding stage of ``u_cal`` (stage 5 in the base, stage 6 in the final)
already decides, for each of ``c_i`` and ``c_q``, whether the rounded
value lies above 32767 or below -32768, since it needs those decisions to
select the bounds. The patched RTL states the flag as

* ``saturation = advance & valid & (saturates(c_i) | saturates(c_q))``, with
  the rounding stage's own valid bit (``valid_4`` in the base, ``valid_5`` in
  the final), so that the flag changes on the edge that loads the rounded
  product, and
* a sticky register ``status_calibration_saturation`` in the register file,
  set by ``saturation``, cleared by a ``STATUS`` write with data bit 2, with
  the set winning, and reset by the synchronized ``rst_n``.

``advance & valid`` is the enable of the rounding stage's clock gate, so the
flag counts exactly the products that the stage loads. Zero samples that
fill a short frame pass the same stage with ``x = 0`` and cannot saturate.

Netlist change
~~~~~~~~~~~~~~

No synthesis runs on the block. ``flow/eco1_plan.py`` simulates the released
netlist's cells bit-parallel and finds the nets that carry the functions the
change needs: the four bound decisions of the rounding stage (4,096 operand
patterns, half of them within 3,000 of the bound), the decode of the
register file's index 1 (all 2,048 access addresses), the ``STATUS`` write
strobe and copies of registers. The strobe is the clear of the frame_error
bit without its write data bit: the script takes at most three existing
nets whose AND is that clear, over every value of the bridge registers that
the bit's next state reads, with write data bit 1 at 1. Among equal nets it takes
the one nearest to the new cell that still has a free load under the
library's fanout limit of 8. The equivalence checks then prove the result
(see Verification).

.. list-table::
   :header-rows: 1

   * - New cell
     - Function
     - Base
     - Final
   * - ``eco1_saturation_i``, ``eco1_saturation_q``
     - Saturation of ``c_i`` and of ``c_q`` from the stage's high and low
       decisions
     - ``nand2`` of two inverted decisions, each
     - ``nand2b`` of an inverted high and a true low decision, each
   * - ``eco1_set``
     - ``set_n = !((sat_i | sat_q) & enable)``
     - ``o21ai``
     - ``o21ai``
   * - ``eco1_hold``, ``eco1_next``
     - ``next = !set_n | (flag & clear_n)``
     - two ``nand2``
     - two ``nand2``
   * - ``u_ahb.u_registers.status_calibration_saturation$_DFFE_PP0P_``
     - The flag, a scan flop with reset
     - ``sdfrbpq_1``
     - ``sdfrbpq_1``
   * - ``eco1_clear``
     - ``clear_n``: the three strobe nets with write data bit 2
     - ``nand4``
     - ``nand4``
   * - ``eco1_read``, ``eco1_read_merge``
     - ``read_data[2] = old | (flag & decode)``, where ``eco1_read`` takes the
       flag and three existing decode nets whose AND is index 1 in the
       register space, into the bridge's read data register
     - ``nand4``, ``nand2b``
     - ``nand4``, ``nand2b``
   * - ``eco1_scan_enable_buffer``
     - Scan enable for the new flop
     - ``buf_1`` beside the ``scan_en`` input buffer, because the nearest
       net of the scan enable tree with a free load is the port's own
     - none: a net of the scan enable tree has a free load
   * - Total
     -
     - 10 cells
     - 9 cells

The read data register of the bridge (``u_ahb.u_bridge.read_data[2]``) gets
its D input from ``eco1_read_merge``. It is clocked by the bridge's read
clock gate only at the end of a read, as in 1.0, so the new term cannot
change a word that the ``hclk`` side is taking. No other existing pin changes its net,
except for scan (below). The new cells add 17 loads to existing nets in
each revision, none of which goes above 8 loads (routed DEFs of the 3.1
release build).

Placement
~~~~~~~~~

The cells go into fill: each takes the nearest run of fill cells in one row
that is wide enough, the fill cells there are removed, and the rest of the
freed sites is filled again after routing. No other cell moves. The set
logic, the next-state gates and the flop stand at the rounding stage, so the
late decisions of that stage reach the flop over a few micrometres, the
clear gate stands at the ``STATUS`` write strobe, and the read gates at the
bridge's read data register. Only ``clear_n``, the flop's output and the
scan links then cross the block, and all three are timed from registers at
the start of a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Flop and set logic, um
     - (371, 635), by the rounding stage's flops of ``u_cal``
     - (648, 722)
   * - Clear gate, um
     - (676, 1100)
     - (459, 1074)
   * - Read gates, um
     - (425, 1221)
     - (540, 1206)
   * - Clock leaf of the flop
     - ``clknet_leaf_60_clk``, 7 sinks before, 283 um away
     - ``clknet_leaf_108_clk``, 7 sinks before, 103 um away
   * - Reset net
     - ``net5762`` of the synchronized ``rst_n``, 6 loads before
     - ``net6035``, 6 loads before

Every leaf of ``clk`` by the rounding stage already drives 8 sinks, so the
flop takes the nearest ungated leaf of ``clk`` with a free load. A leaf of a
stage clock gate would stop the flag while the stage is idle.

Scan
~~~~

The flop joins the ``clk`` chain that passes nearest to it, directly after
a flop of the rounding stage. The chains must stay within one flop of each
other.

* Base: chain 1 takes it between ``u_cal.product_i_5[15]`` and
  ``u_cal.input_remaining[0]``. Chain 1 would then hold 971 flops against the
  969 of chain 6, so chain 1 hands its last flop
  (``u_row_fft.u_stage_a.g_slot[6].word_i[5]``, at the south edge by the
  scan ports) to the head of chain 6. All seven ``clk`` chains then hold 970
  flops.
* Final: chain 2 takes it between ``u_cal.product_i_6[15]`` and
  ``u_cal.product_i_6[12]`` and grows from 996 to 997 flops, as long as
  chain 0. The other five ``clk`` chains keep 996.

``flow/eco1_plan.py`` writes the new order to ``build/REV-eco1/scan_chains.tsv``,
from which the scan flush takes the lengths.

Routing
~~~~~~~

Only the nets whose pins changed lose their wires and are routed again:
29 in the base and 27 in the final, the new nets among them. The router
keeps the rest of the released wiring and may move a few neighbouring wires
to clear its own shorts.

Targets
~~~~~~~

The ECO keeps every limit of the release (the sign-off configuration
includes the same limits file), and adds bounds on the change itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - From
   * - ``cells_moved``
     - 0
     - No existing cell moves
   * - ``cells_added``
     - 12 at most
     - 9 (base) and 10 (final) planned cells, and room for two repeaters or
       antenna diodes on the new long nets. Fill cells are not counted.
   * - ``nets_rerouted``
     - 40 at most
     - 29 (base) and 27 (final) nets with changed pins, and a few that the
       router moves aside
   * - Frozen aspects
     - ports, pins, pin order, outline and placement unchanged
     - The change needs no new port or pin and moves no cell

The netlist, the logic and the clock tree are not held frozen: the netlist
and the logic change by design, and the clock tree gains one sink. The base
layers are not held either, since the new cells stand where fill stood.

The flag costs no cycle: the frame period stays 1,024 cycles and the first
beam 1,126 cycles after the first sample.

The set path ends in the rounding stage's late logic, so its cells stand by
that stage and tap the decisions directly. In the base ECO its slack at the
slow corner is 0.79 ns (from ``u_cal.q_low_4[10]`` through
``eco1_saturation_q``, ``eco1_set`` and ``eco1_next``, 7.31 ns arrival), and
the rounding stage's own endpoints keep the slack they had. The new long nets
are ``clear_n`` (0.09 pF in the base) and the flag's output (0.11 pF), both
far under the library's limit of 0.3 pF, and the final's scan enable copy.
Figures are from the base ECO's routed layout, run
``runs/2026-12-21-eco1.rst``.

``flow/eco1_plan.py`` ranks candidate nets by its own bit-parallel
evaluation of the library's cell functions, because it needs the value of
every net in a cone for 4,096 patterns. That evaluation only chooses nets.
The equivalence checker and the sign-off command's equiv and rtl checks
prove the result.

Verification
~~~~~~~~~~~~

``make signoff`` builds and signs off all four layouts: both 1.0 revisions
and both ECOs, each with its views. CI runs the ECO configuration's lock,
design and bench checks for both revisions. Each ECO run has a record in
``runs/``.

The sign-off command's equiv check compares the ECO's routed netlist with
the patched RTL's synthesis (``build/REV-eco1/synth``, built only as the
reference) and its rtl check with the patched RTL. ``make equivalence-eco1``
proves the same netlist against the patched RTL with the equivalence
checker. The patched testbench checks the bit against the model in every
run. The scan flush runs through every chain with its new length, and the
four-state check runs on the patched RTL and the ECO netlist.

163.84 MHz grade
----------------

The 164 MHz grade runs both revisions with ``clk`` at 163.84 MHz (6.1035 ns,
160 kS/s per element). It is a new full layout of each revision that drops
into the released slot: the die outline, pins, pin order, SRAM slots and
orientations, power grid and clock ports are those of release 1.1. Its
function is release 1.1's, with ``STATUS.calibration_saturation`` in the
RTL. Only the pipeline inside the units changes. The grade's limits stand in
``signoff/feldspar_bf_164.limits.toml``. The builds are ``REV=164-base`` and
``REV=164-final``, and their sign-off names ``feldspar_bf_164-base`` and
``feldspar_bf_164-final``.

The grade's code stands behind the macro ``FELDSPAR_164``, which
``designs/164-base.json`` and ``designs/164-final.json`` define, as
``FELDSPAR_FINAL`` selects the final's product. Without it the sources give
the 1.x netlists unchanged.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - 139.264 MHz
     - 163.84 MHz
   * - Register to register, after 3% setup uncertainty
     - 6.966 ns
     - 5.920 ns
   * - Sample input to its pin flop, 65% of the period outside
     - 2.30 ns
     - 1.95 ns
   * - Beam output and ``beam_ready``, 40% outside
     - 4.10 ns
     - 3.48 ns
   * - Crossings and ``rst_n``, bound of one sample period
     - 7.18 ns
     - 6.10 ns

A register path that had slack ``s`` at 7.1806 ns has ``s - 1.045`` ns at
6.1035 ns with the same delays (1.077 ns less period, 0.032 ns less
uncertainty). A sample-port path loses 0.342 ns and a beam-port path
0.616 ns.

Paths of the released layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/grade_rescale.py`` reads the slow-corner endpoint table of a
sign-off run and rescales each path's slack to the grade. The table gives
the worst path of each unit in the release 1.1 runs of both revisions (clean
checkout of 3382a7f).

.. list-table::
   :header-rows: 1

   * - Unit, paths
     - Base, rescaled (ns)
     - Final, rescaled (ns)
     - Worst path
   * - Corner turn, bank select to read mux
     - -0.723
     - -0.604
     - ``read_select_2`` through the eight-way word select and the
       normalising shift to ``out_i``
   * - Corner turn, SRAM read
     - -0.313
     - -0.424
     - ``u_bank_b1.u_macro/A_DOUT`` to its capture register
   * - Calibration, SRAM read
     - -0.229
     - -0.468
     - ``u_bankN.u_macro/A_DOUT`` to its capture register
   * - Row transform, twiddle step T1
     - -0.321
     - -0.391
     - coefficient or ``u_stage_b.out_i`` to the partial products
   * - Premultiplier
     - -0.298
     - -0.429
     - the calibrated sample or the phase factor to the partial products
   * - Column transform, butterfly read
     - -0.280
     - -0.364
     - a stage's read index to its output word
   * - Phase generator
     - -0.270
     - -0.451
     - frame coefficient and phase products
   * - Calibration product
     - -0.260
     - -0.387
     - ``gain_3`` to the partial products
   * - Corner turn, SRAM enable
     - -0.249
     - 0.210
     - ``buffer_full`` to ``A_MEN`` of one bank
   * - Register file
     - -0.141
     - -0.148
     - frame counter and the read mux of the bridge
   * - ``rst_n`` release (recovery)
     - -0.109
     - 0.627
     - the synchronized reset's buffer tree to the frame counter
   * - Sample port, beam port
     - 0.774, 0.834
     - 0.737, 0.828
     - ``smp_i`` to its pin flop, ``beam_ready`` to the output flops

The released layouts were repaired only to their own period, so these
figures show where the logic is deep, not what a layout for the grade
reaches. A first layout of the grade's constraints with the 1.1 RTL and the
1.x flow settings (commit 719467c, ``runs/2026-12-21-grade-first-layout.rst``)
placed with +0.177 ns (base) and +0.176 ns (final) of setup slack, and
after routing and extraction had -0.081 and -0.183 ns. The routed paths
below zero were the corner turn's read mux (-0.029 ns base, -0.183 ns
final) and the base's register read mux from ``access_address`` to the
bridge's ``read_data`` (-0.081 ns), whose cells were sized by the repair
after routing on nominal capacitance, 0.21 to 0.37 ns more optimistic than
the slow corner. The SRAM reads had +0.11 to +0.49 ns, and the SRAM inputs
0.56 ns or more.

A unit path gets a register stage when it comes within 0.10 ns of the
period in that routed layout, or falls below zero at the grade's own
placement. The corner turn's read mux is the one that did. The premultiplier,
the twiddle steps and the phase factor get a stage as well, because their
paths cross from one unit's registers to another's multipliers and were
0.10 to 0.16 ns from the period, and a stage there costs only latency.

SRAM read
~~~~~~~~~

The kit's slow view gives 5.19 to 5.31 ns from ``A_CLK`` to ``A_DOUT`` at
the clock slews and loads of the layout, or up to 5.58 ns with the 5%
derate, and the capture register (``sg13g2_sdfrbpq_1``) needs 0.29 to
0.34 ns of setup. With a balanced clock and 183 ps of uncertainty that
leaves 0.035 ns for the wire and the clock tree's derate, so the read needs
the SRAM clock to lead its capture register by about 0.2 ns plus the wire.
Every read bus is already captured by a register in ``sram_256x32`` at the
macro's pins, with no logic between, so the grade meets the read by
scheduling the SRAM clock pins early.

The 1.x flow hangs each SRAM clock pin on a tree net that leads the
registers' mean arrival by 0 to 0.4 ns. In the grade's first layout that
gave leads of 0.03 to 0.36 ns, read slack of +0.11 to +0.49 ns, and 0.56 ns
or more on every SRAM input, the tightest being ``A_MEN`` (setup 0.32 to
0.53 ns in the kit's view). The grade asks for a lead of 0.2 to 0.45 ns,
which moves about 0.17 ns on average from the inputs to the reads and
leaves the inputs near 0.4 ns. The tree's slew limit of 0.2 ns holds on the
net that feeds each SRAM clock pin, which keeps the read within the 5.31 ns
of the view. Hold into the SRAM improves with an earlier edge, and at the
fast corner the read (1.84 to 2.00 ns) is far from any hold limit. The
insertion delay at the SRAM pins drops by the lead, and the registers'
(about 1.7 ns) is unchanged, so the 3.0 ns limit holds. The cts stage
reports the leads it reached at both corners, and a pin that finds no tree
net in the window gets a buffer fed from a net further up, or stops the
stage.

Pipeline changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Added cycles
   * - Corner turn
     - The bank select is decoded a cycle ahead into one register bit for
       each bank (from ``read_select_1`` as the read is captured), so the
       read mux is an AND-OR of captured words with local selects, and the
       normalising shift follows it
     - 0
   * - Calibration product
     - None: a stage here would move the saturation flag's set edge, which
       the grade keeps as ECO 1 gives it, and its paths had +0.11 ns or more
       in the routed first layout
     - 0
   * - Phase factor
     - A register stage between the table read and the correction
       products; ``u_cal`` delays its sample one stage more to stay aligned
     - 1
   * - Premultiplier
     - An input register for the calibrated sample and the phase factor
       ahead of the partial products
     - 1
   * - Twiddle steps T1 and T2 of both transforms
     - An input register for the word and its position ahead of the partial
       products, with the coefficient register delayed by the same stage so
       that each word meets its own coefficient
     - 1 each, 2 in each transform
   * - Sample and beam ports
     - None: the pin flops and the output flops stay at the ports, and their
       paths had 0.74 ns or more at the new budgets
     - 0

The phase generator's frame coefficient and phase products are already
split over two stages each, and had +0.10 ns or more in the routed first
layout, so they are left as they are and judged again by the rule above at
the grade's own placement. A stage there would add a cycle (1,133 in all)
and one more 32-bit delay stage in ``u_cal``. The column transform's
butterfly read, the register read mux and the reset tree are left to
placement and repair: the read mux missed only because its repair saw
nominal capacitance, and the grade's repair after routing keeps 0.4 ns of
setup margin in place of 0.15 ns for that reason.

Each added stage belongs to its unit's freeze domain: it holds while its
unit is frozen and carries the valid bit and the position or element tag
with the word, so back-pressure, frame boundaries and self-emptying stages
work as described under Flow control. Each added valid bit is reset by the
synchronized ``rst_n`` and the data bits have no reset, as in 1.x, so a
scan shift followed by a reset leaves no stray word in the pipeline.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.x (measured)
     - 164 MHz grade
   * - Input to the calibration product and the phase factor
     - 10
     - 11
   * - Premultiplier
     - 3
     - 4
   * - Row transform
     - 42
     - 44
   * - Frame
     - 1,023
     - 1,023
   * - Corner turn
     - 4
     - 4
   * - Column transform
     - 42
     - 44
   * - Beam output
     - 1
     - 1
   * - Not assigned to a unit (the unit benches' figures add to one less)
     - 1
     - 1
   * - Total, first sample to first beam (1,200 allowed)
     - 1,126
     - 1,132

The testbench measures the total in every run. Throughput stays one frame
per 1,024 cycles, because every added stage passes one word per cycle.

Calibration saturation flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag is the logic of ECO 1 written into ``calibration_input`` and the
register file: a saturation strobe from the stage that rounds the product,
and a sticky ``STATUS`` bit 2 with the set winning over a clear in the same
cycle. The calibration product keeps its 1.x stages, so the bit is set on
the sixth ``clk`` edge after the transfer edge in the base and on the
seventh in the final, exactly as doc/interface.rst gives it for ECO 1. The
phase factor's added stage lies on the other branch, and ``u_cal`` takes
the extra cycle in a delay stage after the rounding.

Size and power
~~~~~~~~~~~~~~

The grade's first layout with the 1.1 RTL synthesized to 45,434 cells in the
base (6,892 registers) and 47,506 in the final (7,076), against 44,305 for
the base at 7.18 ns. The stages above were planned at about 530 registers.
Synthesis of the grade's RTL kept 278 more than the 1.1 RTL in each
revision (7,170 in the base, 7,354 in the final, 45,212 and 47,540 cells,
``runs/2026-12-21-grade-layout.rst``): 5 for the bank select, 65 in the
premultiplier, 156 in the four twiddle steps, 18 in the phase factor, 33 in
the calibration delay (word and valid bit) and 1 for the flag. The twiddle
steps delay their coefficient by moving its look-ahead one word later, so
they need no copy of it.

The core is 1,865.76 by 1,243.62 um (2,320,237 um2), of which the twelve
SRAMs take 593,862 um2. The first layout placed 848,502 um2 of standard
cells in the base and 878,453 um2 in the final, 49.1% and 50.9% of the
core outside the SRAMs. The added registers (63.5 um2 each as scan flops,
about 17,700 um2) and their enables take that to about 50% and 52%, near
the final's 54% that the outline was sized for. The project's utilization
check measures the figure after scan insertion, before the clock tree and
repair.

The added registers lengthen the seven ``clk`` chains from 970 (base) and
996 or 997 (final) flops to about 1,010 and 1,036. The ``hclk`` chain
keeps its 103. The flow stitches the chains by location as in 1.x, and the
scan flush check reads the lengths from the stitching report.

The released builds drew 33.03 mW (base) and 34.07 mW (final) on the
workload at 139.264 MHz, nearly all of it switching. At 163.84 MHz that
scales to 38.9 and 40.1 mW, and the added registers and clock load bring it
to about 40 and 41 mW. The static drop scales with it, from 0.11% to about
0.14%, against 3%. These are averages over the whole workload run, two
thirds of which is configuration; section Power on the streaming workload
gives the figures while samples stream.

Flow
~~~~

The grade uses the 1.x flow with ``flow/grade_164.tcl``, read after
``flow/settings.tcl``, for what its period needs: its constraints
(``constraints/func_164.sdc`` and ``shift_164.sdc``) and the SRAM clock
lead. Floorplan, pins, SRAM slots, grid, scan and clock tree settings are
the released ones. The drop-in is checked against the released layout of
the same revision by ``scripts/check_match.py`` (outline, pins, SRAM places
and orientations) and by the sign-off configuration's ``[frozen]`` table
(ports, pins, pin order and outline against the released DEF).

Verification
~~~~~~~~~~~~

The locked 1.1 testbench (``tb/feldspar_bf_tb.sv`` patched by
``eco/eco1/bench.patch``, with its vectors) runs all twelve runs at
``+period_ns=6.1035`` on the grade's RTL in both revisions. A second bench,
``tests/grade164`` (``make sim-grade164``), adds tests for what the deeper
pipeline changes: the flag's exact set edge, a clear placed on each side of
it, the exact first-beam latency, frame boundaries and back-pressure across
the added stages, and zone, bin and calibration writes racing a frame. It
observes the flag's register inside the block, which the sign-off
command's mutant runs on a flattened copy cannot resolve. Its ports-only
form, which judges the flag by ``STATUS`` reads, is an extra bench of the
grade's sign-off configuration and counts there for mutants and coverage
(not under the release bars). CI runs the probed form with ``make
sim-grade164`` and the ports-only form within its sign-off of the sources,
on both revisions.

Spare cells
-----------

Release 2.1 puts spare cells into the grade's base layers. A functional
change after the base layers have gone out can then be made in the metal
and via layers alone, by connecting spares, with every transistor-level
mask unchanged. The 1.x layouts carry no spares and do not change.

Island
~~~~~~

The spares come in islands of one mix, each in two abutted rows of
26.88 by 7.56 um. The mix covers a small state machine bit or a status
flag with its set, clear and read logic, which is the size of ECO 1 (9 or
10 cells, one of them a flop).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5
     - register with reset, of the kind the registers use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 7.3, 7.3, 5.4
     - decode and polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.1
     - next-state terms
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - 14.5, 18.1
     - compare, select and read merge
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
     - driver of a long change net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - 7.3
     - tie-offs

An island holds 15 cells and 190.5 um2. Every input except those of the
flop's clock, reset, scan enable and scan data is tied through the
island's own tie cells, eight inputs to a tie cell (two low, one high), so
that no tie net exceeds the library's fanout limit of 8. The outputs stay
open. A metal-only change can leave an input on its tie, so a tied input
turns a gate into a smaller one (an ``a21oi`` with ``B1`` low is a NAND2).

The flop is a working member of the design from the start. Its ``CLK``
hangs on the clock of the domain around it, its ``RESET_B`` on that
domain's reset net, and its ``SCE`` on ``scan_en``. The scan stitching puts
it into the chain of its domain by location like any other flop. Its ``D``
is tied low, so it holds 0 and changes no function. A change that uses it
therefore adds no clock sink, no reset load and no chain link, and test
mode still controls its reset. The ``clk`` islands take the synchronized
reset of the ``clk`` domain (the net that feeds the most reset pins of the
flops clocked straight from ``clk``), and the ``hclk`` islands take
``hresetn``, which drives the slave's flops directly.

Pitch and count
~~~~~~~~~~~~~~~

A metal-only change cannot resize the driver of a net it taps, so what
binds is the load that the stub to the nearest island adds to that net.
100 um of Metal2 and Metal3 is about 19 fF with a pin, and on an X1 driver
at the slow corner that costs 0.10 to 0.16 ns, so each um of stub costs up
to 1.6 ps. The stub budget of a region is the slack that 95% of its nets have, less
0.1 ns kept for the estimate, crosstalk and the change's own gates. The
slacks are those of the outputs of drive-1 cells of the 2.0 grade layouts
at the slow corner after routing (``make spares-budget``, which runs
``flow/spares_budget.tcl``). The pitch of a region takes the shorter
reach of the two revisions.

.. list-table::
   :header-rows: 1

   * - Region
     - 5th percentile slack, base / final (ns)
     - Reach, base / final (um)
     - Pitch (um)
   * - West
     - 0.391 / 0.408
     - 182 / 192
     - 180
   * - SRAM column
     - 0.407 / 0.418
     - 192 / 198
     - 120
   * - East
     - 0.499 / 0.418
     - 249 / 199
     - 190

The 1.6 ps per um holds for inverters, NAND2 and buffers of drive 1. The
stacked single-drive cells (NOR2, AOI21, OAI21) lose about 2.7 ps per um
with the slew that the stub adds at their loads, which cuts their reach to
about 110 um in the west and the column and 145 um in the east. A pitch
from that figure would take about 170 islands and put the final near 54.5%
before repair, above the outline's 54%. The count is therefore set by the
1.6 ps figure, and a tap on a weak driver whose net is among the 5% of
least slack and lies more than about 110 um from an island takes a
buffered copy of the net or its register output instead. The ECO stage
times every tap with its stub before routing and stops if one keeps less
than 0.05 ns, so such a case shows before the change is routed.

On a square grid of pitch ``p``, the point farthest from every island lies
``p`` away in Manhattan distance, so the pitch of the west and east
regions equals their reach. The SRAM column holds the corner turn's
capture, bank select and write logic, the framing logic and the register
file, which is where late changes land, so its pitch is set for two islands
within reach of any tap: the second nearest island there is at most about
1.5 times the pitch away, 180 um. The column's islands stand in every
band of rows it has: the three corridors between SRAM rows (rows of
37.8 um in each, after the SRAM halos) and the 223 um middle gap.

The strip of rows within 250 um of the AHB pins is the bus zone. The slave
(``hclk``) and the bridge with its access and read registers (``clk``)
share it, so its islands alternate between the two domains like the
squares of a chessboard at a pitch of 120 um. Inside the strip each
domain then has an island within about one pitch of any point, since the
same-colour squares of a chessboard lie one pitch apart in Manhattan
distance; at the strip's edges and corners it is further (160 um measured
on the first 2.1 layouts). A first
layout that gave every island within 150 um of the pins to ``hclk`` left
the bridge's read data flops of the final 160 um and more from the nearest
``clk`` island.

An island can stand up to a third of the pitch from the centre of its
cell, where rows, via stacks or keep-outs push it, and at the edges of a
band the farthest point lies further than ``p``. The distance from every
placed standard cell to the nearest island of the ``clk`` domain is
therefore measured on each routed layout (``flow/spare_coverage.py``) and
given in the run record by region and zone.

``flow/spares.tcl`` finds the core, the SRAMs with their halos, the
placement blockages, the grid's via stacks, the three regions and the AHB
pins by query. It divides every band of rows in a region into
``ceil(w / p)`` by ``ceil(h / p)`` cells and puts an island at the free
place nearest each centre, within a third of the pitch, or stops with an
error. The stage prints its island table by region and band and writes
it to ``build/REV/spares.tsv``.

.. list-table::
   :header-rows: 1

   * - Region
     - Band
     - Pitch (um)
     - Islands
     - Clock
   * - West
     - bus zone, 1,005.5 to 1,251.2 um
     - 120
     - 6 by 3
     - 9 ``hclk``, 9 ``clk``
   * - West
     - 7.6 to 1,005.5 um
     - 180
     - 4 by 6
     - ``clk``
   * - SRAM column
     - three corridors
     - 120
     - 8 each
     - ``clk``
   * - SRAM column
     - middle gap
     - 120
     - 8 by 2
     - ``clk``
   * - East
     - 7.6 to 1,251.2 um
     - 190
     - 2 by 7
     - ``clk``

That gives 42 islands in the west, 40 in the column and 14 in the east:
96 islands, 1,440 cells and 18,289 um2.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spares take 18,289 um2, 1.1% of the 1.63 mm2 that standard cells can
use. The utilization after scan insertion and before repair rises from
50.5% to about 51.6% in the base and from 52.5% to about 53.6% in the
final, inside the outline's 54%. The seven ``clk`` chains grow by the 87
``clk`` spare flops, about 12 each, and the ``hclk`` chain by 9.

Fixed and kept
~~~~~~~~~~~~~~

The islands are placed and fixed before global placement, so the placer
works around them and the legalizer never moves them. Their gates, tie
cells and tie nets are marked do-not-touch, which keeps them out of timing
repair, buffer removal and resizing. The flops are not marked, because the
clock tree, the reset buffering and the scan stitching must reach them;
their only load is the next flop's scan input.

What a metal-only change can do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can rewire the pins of existing cells: take a pin off a
tie net or a design net and put it on another, tap a design net, and break
a net at a pin. It can leave a pin on its tie. It cannot add a cell of any
kind, so no antenna diode and no buffer, and it cannot take out or put in
a filler cell; it cannot resize or move a cell; and it cannot change a
clock or reset tree except by moving a pin between existing nets. Its
timing therefore comes only from which spares it uses and how their nets
are routed. A change net's antenna ratio must be met by its routing,
since no diode can be added: the ECO stage never calls the antenna repair,
and an antenna violation after its route stops it. The block has no metal
fill (doc/integration.rst), so the filler cells are the only fill, and
they stay in place through the change.

ECO 2: unfocused frame flag
---------------------------

ECO 2 adds ``STATUS`` bit 3 ``unfocused_frame`` to both grade revisions as
a metal-only change on their 2.1 layouts (doc/interface.rst, ECO 2). The
RTL change is ``eco/eco2/rtl.patch``: ``calibration_input`` gives a strobe
``unfocused_frame = start & (head.zone >= ZONES)`` on the edge that opens a
frame, and the register file keeps a sticky bit that the strobe sets, a
write of 1 to bit 3 clears, and the strobe wins over a clear in the same
cycle; the bit is read in ``STATUS`` bit 3. With ``ZONES`` at 32 the
compare is ``zone[6] | zone[5]``.

Netlist change
~~~~~~~~~~~~~~

The change uses three ``clk`` islands, one for each end of it: the set
island beside the frame gate and the zone flops, the flag island beside the
register file's write strobe, and the read island beside the bridge's read
data flop of bit 3. ``flow/eco2_plan.py`` finds the taps in the routed
netlist by simulation and structure, as ECO 1's plan did, and takes for
each end the unused island whose longest stub is shortest.

.. list-table::
   :header-rows: 1

   * - Island
     - Spare
     - Pins after the change
     - Gives
   * - set
     - ``o21ai``
     - ``A1`` zone bit 6, ``A2`` zone bit 5, ``B1`` frame start (the frame
       gate's enable); the zone bits are the data inputs of
       ``elem_zone[6:5]``
     - ``set_n``
   * - set
     - ``buf4``
     - ``set_n`` near, to the flag island
     - ``set_n``
   * - flag
     - ``nand2_0``
     - the ``STATUS`` write strobe (``write`` and index 1, the net that the
       clears of bits 1 and 2 share), write data bit 3
     - ``clear_n``
   * - flag
     - ``nand2_1``
     - the flag, ``clear_n``
     - ``hold_n``
   * - flag
     - ``a21oi``
     - ``A1`` ``set_n``, ``A2`` ``hold_n``, ``B1`` left on its tie low,
       which makes it a NAND2
     - next state
   * - flag
     - ``flop``
     - ``D`` next state; clock, reset, scan enable and chain place unchanged
     - the flag
   * - flag
     - ``buf4``
     - the flag, to the read island
     - the flag, far
   * - read
     - ``nand2_0``, ``inv_0``
     - the two nets whose AND decodes a ``STATUS`` read
     - read select
   * - read
     - ``mux2``
     - ``A0`` the old data of bit 3, ``A1`` the flag, ``S`` read select;
       its output replaces the old data at the read data flop
     - bit 3 of the read word

The taps of the set are register outputs, not ports: the frame start and
the zone that the zone flops load come from the input stage's pin and skid
registers, its frame state and the back-pressure chain, so the set path has
a full ``clk`` period. The write strobe is one or two existing nets whose
AND clears bits 1 and 2 alike, found over every value of the bridge
registers that their next states read. Where it takes two, the change takes
them in the island's second NAND2 and an inverter, and the hold term in the
``o21ai`` with ``A2`` on its tie (a NAND2 of the flag and ``clear_n``). The
script also checks that the used flop's reset comes from
the same tree as the other ``STATUS`` bits, and that the read data flop
does not hold by a loop of its own and its old bit 3 is 0 in every
simulated ``STATUS`` read, which the mux needs.

The next state is ``set | (flag & ~clear)``, so a set wins over a clear in
the same cycle, as the RTL has it. The read merge is a multiplexer because
``STATUS`` gives 0 in bit 3 before the change, so ``A0`` is 0 whenever
``S`` is 1 and the mux equals the RTL's OR. A buffer is used only where its
change net runs more than 150 um; the plan prints each stub and change net.
If the read decode takes one net the read island uses the mux alone, and
if it takes three it uses both NAND2 and both inverters. The base's plan
uses ten spares, and the final's twelve, because its write strobe takes two
nets; each island keeps its other cells free.

Taps and timing
~~~~~~~~~~~~~~~

Each tap takes one more load and a stub to its island. Before routing,
the ECO stage connects the pins, estimates the wires from placement and
reports the setup slack through every tapped net at the slow corner
before and after the change, and the setup and hold slack into the two
register inputs that change. It stops if a tapped net keeps less than
0.05 ns or a hold check fails. After routing, sign-off times the whole layout. The set path
(zone and start through the ``o21ai``, the buffer and the ``a21oi`` into
the flop) and the read path (flag through the buffer, the mux and the
decode into the bridge's flop) are register-to-register paths in ``clk``
with a full period each.

Equivalence reference
~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``equiv`` check compares each ECO 2 layout with a reference
netlist of the patched RTL (``files.synth`` of
``signoff/feldspar_bf_eco2.toml``). The reference is a logical ECO of the
grade's own synthesized netlist of the same revision, the form that ECO
tools write. ``flow/eco2_logical.py`` finds the taps as the plan script
does and adds the change as seven new cells: an ``o21ai`` for the set,
NAND2 gates for the clear, the hold term and the next state, the flop
``status_unfocused_frame`` on the clock and reset nets of the other
``STATUS`` flags, an AND2 of the read decode and a MUX2 in front of the
read data flop. Apart from that flop's data pin, every line of the
synthesized netlist is kept, so the reference builds every product in
the form that the layout has.

A fresh synthesis of the patched RTL is not used. Synthesis maps the
flat design anew after any change, and for the final revision it then
builds the calibration and phase factor products in a smaller form than
the grade's synthesis did. The sign-off prover could not decide 88 of
those registers at its conflict limit (release 2.1,
``runs/2026-12-21-eco2-reference.rst``).

The reference is only as good as its proof against the patched RTL.
``make equivalence-eco2-reference`` proves it equal in full with the
project's equivalence run (verdict EQUIVALENT, no bound and no random
cycles), and ``make signoff-eco2`` runs that proof before the sign-off
run and fails unless it ends EQUIVALENT. ``make signoff`` therefore runs
it for both ECO 2 revisions, and CI runs it with its bad twin
(``equivalence-eco2-reference-bad``, the clear taken from write data bit
2, which must be refused). The layout is then tied to the patched RTL in
two proved steps, layout to reference in sign-off and reference to RTL in
the project's run. Sign-off's ``rtl`` check also compares the layout
with the patched RTL directly.

The equivalence checks see the spare flops as registers that the RTL does
not have. Their data input is tied low and their output reaches only the
next flop's scan input, which functional mode does not read, so they
change no compared point. The flag's flop keeps its island's name, and the
checks match it to the reference's ``status_unfocused_frame`` by its
function. The project's equivalence run of the routed netlist against the
patched RTL (``make equivalence-eco2``) shows the same without the
reference.

Frozen figures
~~~~~~~~~~~~~~

Sign-off's ``[frozen]`` table compares each ECO 2 layout with the 2.1 grade
layout of its revision. It keeps ``base_layers`` (the same cells in the
same places, filler cells included), ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` (its cells, places and sinks, which a
change on spare flops leaves as they are). It leaves ``netlist`` and
``logic``, which the change alters by design, and ``placement``, which
``base_layers`` already holds. The ECO route destroys only the wires of the
nets whose pins change, so the clock and reset nets keep their wiring. The goals are 0 cells added, removed, moved
and resized, and at most 40 nets rerouted: the about 12 change nets, the
tapped nets, the tie nets that lose a load and the nets the router must
move to fit them.

Power on the streaming workload
-------------------------------

Up to release 2.2 the power figure was the average over the whole
``workload`` run, in which the host configures the block for two thirds of
the time with ``CTRL.enable`` clear. The power and IR checks now take the
run's steady state alone, from the ``clk`` edge that takes the first beam
of the first frame to the one that takes the last sample of the last frame
(186,346.130 to 251,777.470 ns at 7.1806 ns, 160,935.012 to 216,524.140 ns
at 6.1035 ns, 9,113 and 9,107 cycles). ``scripts/power_window.py`` derives
the pair from the bench's run, and ``make check-power-window`` compares it
with the configurations. The figures below are from
``runs/2026-12-22-power-window.rst``.

.. list-table::
   :header-rows: 1

   * - State
     - ECO 1 base
     - ECO 1 final
     - Grade base
     - Grade final
   * - Streaming (sign-off, window)
     - 84.41 mW
     - 87.53 mW
     - 104.08 mW
     - 108.21 mW
   * - Configuration
     - 11.85 mW
     - 12.01 mW
     - 15.78 mW
     - 15.89 mW
   * - Idle, ``CTRL.enable`` clear or set
     - 10.80 mW
     - 10.90 mW
     - 14.52 mW
     - 14.60 mW

Power structure
~~~~~~~~~~~~~~~

The design already saves power where its data flow allows it. Each
transform stage writes its delay into slots in place, every slot under its
own clock gate, so in the row transform's first stage each of the 16 slots
of 34 flops takes one edge in 16 (6.2%), the second stage's 8 slots one in
8, and so on. Each SRAM's ``A_MEN`` is set only on its own access, so each
of the twelve is accessed on 25% of the edges while streaming. The clock
gates of the AHB-Lite registers stay shut while no register is written.

What is left is the clock and the data that stream every cycle. In the ECO
1 final sign-off's 87.53 mW split into 13.51 mW of clock network (15.4%),
34.37 mW of register internal power (39.3%), 27.12 mW of combinational
power with the registers' output nets (31.0%) and 12.52 mW in the SRAMs
(14.3%). The transforms draw 42.2 mW of it, the calibration stage
15.4 mW, the corner turn 12.0 mW (8.7 mW of it in the SRAMs), the
premultiplier and the phase generator 6.8 and 6.2 mW. The analysis weighs
each SRAM clock state by the product of the ``A_MEN``, ``A_WEN`` and
``A_REN`` shares, as if they were independent, although ``A_REN`` is the
inverse of ``A_WEN``. Counted edge by edge in the window
(``scripts/sram_energy.py``), the SRAMs' clock edges draw 12.37 mW against
the 10.94 mW that the weighting gives, so the SRAMs draw about 1.43 mW more
than sign-off's figure (grade 1.68 mW). The clock gates pass 46% of the edges in the row
transform and 41% in the column transform, weighted by their registers,
because the output and twiddle stages take every edge. 900 flops are on
free-running trees: the premultiplier's 265 (2.30 mW), the output stage's
136 (1.03 mW), 129 of the AHB-Lite registers (0.60 mW, 82 of them on
``clk``), and about 100 in each transform; the grade final's premultiplier
has 330. While idle, the clock network draws 4.93 mW (the script's own
class of clock cells; its table of the analysis's groups shows no clock
group, since no clock is defined) and the free-running flops 5.23 mW of the
ECO 1 final's 10.90 mW.

Candidates
~~~~~~~~~~

Each candidate below is estimated in the window, from the breakdown of
sign-off's per-instance power. Where a trial backs the estimate, it was a
scratch build with one change, measured in the window at the clock tree
stage with placement parasitics against the released build measured the
same way. No trial changes a released layout.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Share addressed (ECO 1 final)
     - Saving in the window, ECO 1 base, final; grade base, final
     - Cost
     - Needs
   * - SRAM edges without access: drive ``A_REN`` with ``enable & ~write``
       and ``A_WEN`` with ``enable & write`` in ``sram_256x32``
     - SRAMs, 12.37 mW of clock edges counted (sign-off: 12.52 mW in all);
       of it the edges without access, 0.46 mW
     - 0.46, 0.46; 0.55, 0.55 mW counted: the kit's 0.3024 pJ (``A_REN``
       high) and 0.5036 pJ (``A_WEN`` high) a rising edge with ``A_MEN``
       low, on the 75% of edges without access. While configuring 0.73 and
       0.86 mW, while idle all of the SRAMs' 0.73 and 0.86 mW, since the
       empty corner turn holds ``A_WEN`` high on eight SRAMs. Sign-off's
       weighting would read the change as 7.94 and 9.33 mW
     - 20 two-input gates (the calibration stage's write already implies
       its enable). The new pins follow ``A_MEN`` through one gate, 0.02
       to 0.06 ns: the worst setup becomes 0.953 ns (ECO 1 final) and stays
       ``A_MEN``'s 0.486 ns (grade final). Hold loses up to 0.013 ns (ECO 1
       final, fast corner, 0.166 ns left) and up to 0.35 ns where a pin had
       0.643 ns (grade final); ``A_REN`` asks 0.411 ns of hold at the slow
       corner against ``A_MEN``'s 0.376 ns. With ``A_MEN`` low the macro
       does nothing and holds its output, in scan and reset too. Bench and
       equivalence as for any RTL change
     - RTL
   * - Clock buffers: ``cts_buffers`` ``sg13g2_buf_4 sg13g2_buf_8`` and a
       ``sg13g2_buf_8`` root, in place of ``buf_8 buf_16`` and a ``buf_16``
       root (trial t5)
     - Clock network, 13.51 mW (15.4%): 417 leaf ``buf_8`` that pass every
       edge draw 7.3 mW and 63 trunk ``buf_16`` 2.59 mW
     - 4.3, 3.3 ± 0.35; 4.5 ± 0.5, 4.6 ± 0.5 mW: for the finals the mean
       and half range of two runs, for the 1.x base one run, for the grade
       base the grade final's scaled by its clock network power. At the
       clock tree stage: 88.90 to 85.92 and 85.21 mW (1.x final), 85.65 to
       81.34 mW (1.x base), 109.58 to 104.51 and 105.47 mW (grade final),
       nearly all of it clock network (14.36 to 11.36 mW, 13.96 to
       10.11 mW, 18.47 to 13.57 mW)
     - Setup and hold still met at the clock tree stage (1.x final +0.731
       and +0.174 ns slow, 1.x base +0.470 and +0.131 ns against +0.618 and
       +0.162 ns released, grade final +0.144 and +0.192 ns). SRAM clock
       pins lag the registers by up to 0.157 ns (1.x final) and 0.199 ns
       (1.x base) where the flow wants a lead, the grade's largest register slew reaches 0.200 ns against the
       tree's 0.2 ns, and the grade's skew 173.8 ps against the tree's
       0.15 ns. The clock buffers take 11,879 um2 less area (1.x final).
       Every layout is rebuilt from the clock tree and signed off again,
       and ECO 1 and ECO 2 need new plans on the new layouts
     - Flow
   * - Register file's free-running flops on ``clk``: clock gates on the
       bridge's write strobe and on the frame events that update the
       counters and status
     - 82 flops on ``clk`` (``BIN_BASE``, ``BIN_STEP``, ``FRAME_COUNT``,
       ``LAST_EXP``, status, the bridge's ``clk`` side), 0.50 mW (grade
       final 0.58 mW). The 47 on ``hclk`` draw 0.10 mW
     - About 0.45, 0.45; 0.52, 0.52 mW
     - A few clock gates. The ``hclk`` side is not worth gating; a gate
       there would need ``hsel | state != IDLE | ~settled`` as its enable,
       since the slave must be clocked through a waited data phase after
       ``hsel`` falls and while it settles after ``hresetn``. The AHB-Lite
       runs, each reset alone and the crossing check must pass again
     - RTL
   * - Repair buffers on data nets: fewer, through placement of the paths
       that need them
     - Routed: 5,946 rebuffers (3.42 mW), 775 fanout buffers (0.83 mW),
       530 hold buffers (0.27 mW), 145 slew and 74 capacitance buffers
       (0.27 mW), 4.79 mW in all; grade final 5.66 mW
     - Not estimated: no trial. 4.79 and 5.66 mW are the bounds
     - Setup and hold slack that the repair now buys; the limits on slew,
       capacitance and fanout (8) still need part of them
     - Flow
   * - Corner-turn read merge: place the merge next to the SRAM column's
       output pins
     - 256 bank output nets, 0.05 mW (grade final 0.12 mW)
     - Below 0.1 mW; its worth is the slack of the worst setup paths, not
       power
     - Placement regions for the merge
     - Flow
   * - Spare flops off the clock (grade only): feed the 96 spare flops
       from a gate that is shut until a metal-only change opens it
     - 0.70 mW of register internal power
     - 0.70 mW in the grade
     - The gate needs ``test_enable`` on ``scan_en``, because the spare
       flops are on the scan chains. A later metal-only change must also
       rewire the gate's enable. The islands were clocked from the start so
       that ECO 2 needed no clock change
     - Flow (RTL for the gate's wrapper)
   * - Free-running datapath registers of the premultiplier and output
       stage: clock gates on their valid
     - 401 flops, 3.33 mW
     - None in the window, since samples stream every cycle; 2.4 mW
       while idle
     - A clock gate per stage, on paths that already carry the valid
     - RTL
   * - Idle clock stop: a gate on each unit's tree root, shut while no
       frame is open and the pipeline has drained
     - Idle: clock network 4.93 mW and free-running flops 5.23 mW
     - None in the window; most of the 10.9 mW (1.x) and 14.6 mW (grade)
       while idle
     - Clock tree built below the gates, ``test_enable`` on each gate for
       scan, and the AHB-Lite bridge's ``clk`` side on the free clock. The
       sample capture, its skid, ``smp_ready`` and the frame opening must
       stay on the free clock and open the gates from the captured valid:
       a gate opened by ``smp_valid`` itself would lose the first frame,
       since that input arrives 4.67 ns after the clock and the gate would
       have a few tenths of a nanosecond. The wake-up cycles count against
       the 1,200-cycle first-beam bound
     - RTL and flow

The register internal and combinational power of the streaming datapath,
about 70% of the total, has no cheap candidate: the pipeline registers
take every edge while samples stream, and the logic switches with the
data. A lower figure there needs fewer registers or narrower data, which is
a change of the architecture.

What each product can reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trials at the clock tree stage of the released finals (and of the 1.x base
for t5), each with one change to the flow and measured in the window with
placement parasitics,
repeat exactly; the released build measured twice gives the same figures.
The layout's own noise, seen by rerunning each trial with a small
disturbance (the clock gates moved before the tree), is about 0.4 mW on the
1.x final (at most 0.70 mW) and 0.96 mW on the grade final.

.. list-table::
   :header-rows: 1

   * - Trial on the 1.x final
     - Power at the clock tree stage
     - Clock network
     - Reading
   * - Released build
     - 88.90 mW
     - 14.36 mW
     - 1.39 mW above sign-off's routed figure
   * - t1: ``buf_4`` added to the tree's buffers
     - 86.57 mW (-2.33)
     - 12.14 mW
     - Real on the 1.x final, but the grade final then misses setup by
       0.250 ns (a corner-turn SRAM's clock lags 0.275 ns)
   * - t2: buffer distance 1,200 um in place of 600 um
     - 88.73 mW (-0.17)
     - 14.09 mW
     - Noise
   * - t3: clock gates moved to their registers' centroid before the tree
     - 89.03 mW (+0.13)
     - 14.55 mW
     - Noise: the tree builder already moves each gate to within a median
       12.5 um of its registers
   * - t4: ``buf_8`` alone, root ``buf_8``
     - 87.97 mW (-0.93)
     - 13.47 mW
     - Small, and its skew of 241.6 ps exceeds the tree's 0.15 ns
   * - t5: ``buf_4`` and ``buf_8``, root ``buf_8``
     - 85.92 mW (-2.99)
     - 11.36 mW
     - Real: -3.69 mW in its rerun, -4.30 mW on the 1.x base (85.65 to
       81.34 mW), -5.07 and -4.11 mW on the grade final

The sink clustering was not trialled, since the library's fanout limit of
8 caps it at its present 8. The flops' clock-pin energy is nearly flat with
slew (0.01107, 0.01071 and 0.01097 pJ at 19, 97 and 329 ps), so smaller
leaf buffers cost the registers almost nothing (-0.11 mW of register
internal power in t5).

Sign-off's figure and the SRAMs' counted energy do not agree (SRAM edges
candidate above), so the reach is given in two parts: sign-off's power
outside the SRAMs (``power_mw`` less ``macro_power_mw``), which the clock,
register file and spare candidates change, and the SRAMs' clock-edge
energy counted in the window, which the SRAM candidate changes. Every
candidate in the table is taken except the idle-only ones and the repair
buffers, which have no trial.

.. list-table::
   :header-rows: 1

   * - Layout
     - Outside the SRAMs, released
     - Clock buffers
     - Register file
     - Spare flops
     - Outside the SRAMs, reachable
     - SRAM edges counted, released and reachable
   * - 139.264 MHz base (ECO 1 base)
     - 71.90 mW
     - 4.3 (one run)
     - 0.45
     - none
     - about 67.2 mW (-6.6%)
     - 12.37 to 11.90 mW
   * - 139.264 MHz final (ECO 1 final)
     - 75.01 mW
     - 3.3 ± 0.35
     - 0.45
     - none
     - about 71.3 mW (-5.0%)
     - 12.37 to 11.90 mW
   * - Grade base
     - 89.40 mW
     - 4.5 ± 0.5
     - 0.52
     - 0.70
     - about 83.7 mW (-6.4%)
     - 14.55 to 14.00 mW
   * - Grade final
     - 93.53 mW
     - 4.6 ± 0.5
     - 0.52
     - 0.70
     - about 87.7 mW (-6.2%)
     - 14.55 to 14.00 mW

With the SRAMs counted by their edges, the 139.264 MHz product could fall
by about 5.2 mW (base) and 4.2 mW (final) with these candidates, 6.2% and
4.8% of sign-off's figure, and the grade by about 6.3 and 6.4 mW; the read
merge adds below 0.1 mW. The clock
figure also carries the layout noise of 0.4 to 1.0 mW, and the register
file's is an estimate from its flops' power. The repair buffers could add
up to 4.79 mW (5.66 mW in the grade final) more, unproven. Idle power is
where the large saving lies: the idle clock stop with the datapath gates
and the SRAM change would take most of the 10.9 mW (1.x) and 14.6 mW
(grade) that the block now draws with no frame, but nothing in the window.

Target of the low-power spin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spin sets its target in the measure that will judge it. Sign-off's
weighting of the SRAM pins would show the SRAM change as 7.94 mW,
seventeen times its counted 0.46 mW, and would let ``power_mw`` meet a
bound with no other work. The bound is therefore on sign-off's power
outside the SRAMs, one per revision, with the SRAMs held by their counted
energy. Section Low-power spin of the 139.264 MHz product gives the
bounds and their derivation. The bound is judged in the window, never over
the whole run, and idle power is bounded apart.

Low-power spin of the 139.264 MHz product
-----------------------------------------

The spin is a lower-power part for the same slot and clock as the
139.264 MHz product, in both revisions, with release 1.1's function. Its
level is ``feldspar_bf_lp`` (runs ``feldspar_bf_lp-base`` and
``feldspar_bf_lp-final``). Clocks, modes, ports, budgets, outline, cell
ceiling, IR limit and layers are the 1.x ones. The ports, pin shapes, pin
order and die outline are frozen against the released 1.x layout of the
same revision, and the twelve SRAMs stand at their released places and
orientations, so the chip top changes nothing.

The spin's RTL is the released RTL with ECO 1 applied (``eco/eco1``) and
the spin's own patch (``lp/rtl.patch``) on top, in a copy made by ``make
lp-src`` under ``build/lp/src``. The released sources, netlists and
layouts do not change. The locked 1.1 testbench runs unchanged on the
spin's RTL and netlists, with its cases and workload.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Design
     - Where
   * - SRAM strobes
     - ``A_WEN`` is ``enable & write`` and ``A_REN`` is ``enable & ~write``
       in ``sram_256x32``, so an SRAM without an access has ``A_MEN``,
       ``A_WEN`` and ``A_REN`` low and draws no read or write energy on
       its clock edge
     - RTL, one wrapper for all twelve
   * - Clock tree buffers
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a ``sg13g2_buf_8`` root,
       in place of ``buf_8``, ``buf_16`` and a ``buf_16`` root. The aims
       stay: skew 0.15 ns, slew 0.2 ns, SRAM clock lead 0 to 0.4 ns
     - ``flow/grade_lp.tcl``
   * - Register file gates
     - ``CTRL``, ``BIN_BASE`` and ``BIN_STEP`` take their clock through a
       gate opened by the bridge's write strobe, ``FRAME_COUNT`` and
       ``LAST_EXP`` through one opened by the frame-done event, and the
       ``STATUS`` bits through one opened when a bit can change. Each is
       also open while the ``clk`` domain is in reset
     - RTL, ``register_file``
   * - Idle clock stop
     - One gate, ``u_idle_gate``, on the datapath's clock trunk; its
       output ``datapath_clk`` clocks every unit but the free-clock logic
       listed below
     - RTL (top and calibration input stage), tree in layout
   * - Spare cells
     - 96 islands as in the grade, placed by query in every region and in
       the SRAM column. The spare flops of each region and clock take their
       clock through one gate held shut by a tie-low cell
     - ``flow/spares.tcl``, ``flow/grade_lp.tcl``
   * - Repair buffers
     - One trial at placement and the clock tree with the corner turn's
       read merge in a region beside the SRAM column's output pins, taken
       if setup and hold still hold
     - Flow trial

Idle clock stop
~~~~~~~~~~~~~~~

The free clock keeps the logic that must see the next frame or host access
before the datapath wakes:

* the sample pin capture, its skid buffer, ``smp_ready`` and the frame
  opening (the frame state and the count of samples the open frame
  expects);
* the AHB-Lite bridge's ``clk`` side, the register file and the zone
  table, which have their own gates;
* the reset synchronizer and the gate's enable logic.

Everything else is on ``datapath_clk``: the rest of the calibration input
stage with its four SRAMs and its host access path, the phase generator,
the premultiplier, both transforms, the corner turn with its eight SRAMs
and the beam output stage. The premultiplier's and the output stage's
free-running registers and each transform's output and twiddle stages are
among them.

The gate's enable is the OR of these terms, each from a register:

.. list-table::
   :header-rows: 1

   * - Term
     - Why the gate must be open
   * - A captured transfer (``smp_valid & smp_ready`` at the last edge)
     - The datapath takes the sample at the next edge
   * - A frame open, or a sample waiting in the skid buffer
     - Samples of the frame still come
   * - Any unit busy (the terms of ``STATUS.busy``)
     - The pipeline has not drained
   * - ``beam_valid``
     - A beam waits at the output for ``beam_ready``
   * - ``frame_done``
     - The one-cycle event that the register file counts must fall again
       before the gate shuts
   * - A calibration access in flight (``host_cal_request``, the pending
       access, its capture strobes and ``host_cal_done``)
     - The access reads or writes a gated SRAM, and its done pulse must
       fall again before the gate shuts
   * - Reset of the ``clk`` domain
     - The registers behind the gate take their reset values at clock
       edges in every simulator

The captured ``smp_valid`` alone never opens the gate. With
``CTRL.enable`` clear the front-end may hold ``smp_valid`` high with a
sample waiting while ``smp_ready`` stays low, and a gate opened by it
would stay open for good.

The enable is a few gates deep from registers, so the gate passes the
edge after the one that captures the first transfer. The datapath sees
that sample at the same edge as in 1.1, and the wake-up costs no cycle:
the first beam still follows its first sample within 1,200 cycles and a
frame still takes 1,024 cycles. With the enable low, every register
behind the gate would hold in 1.1 too: its valid bits are clear, its own
gates are shut and its counters wait for a valid. The only registers
behind the gate that free-clock logic reads and that change without a
valid are the pulses ``frame_done`` and ``host_cal_done``, and both are
terms of the enable, so the gate stays open until they fall. The ports
therefore see exactly the 1.1 sequence. Assertions in the RTL check that
the enable is high after every transfer and during every calibration
access, and the invariants that the argument uses.

For scan, the gate's ``test_enable`` is ``scan_en``, as for every other
gate, so shift clocks every chain. In capture the gate follows its enable
like the units' own gates.

The tree is built below the gate. The tree builder treats the gate's
output as a clock net of its own and balances it against the free-clock
registers. The flow hangs each SRAM clock pin on a net of the tree below
the gate (``sram_clock_root`` in ``flow/grade_lp.tcl``), or on a new
buffer at the pin fed from an earlier net of that tree. Unlike 1.x, which
picks a net by its driver's arrival, the spin tries each nearby net that
clocks no other SRAM, measures the arrival at the SRAM pin itself with
its wire and load estimated, and takes the net on which the pin's lead on
the registers' mean at the slow corner is nearest 0.2 ns within 0.08 to
0.32 ns (``sram_clock_lead_margin``: the window of 0 to 0.4 ns less
0.08 ns at each end, for the change that routing brings). A pin hung
later on an earlier net of the tree delays every net below it, so the
stage then measures every pin again with all twelve in place and hangs
again any pin outside 0.08 to 0.32 ns, for up to three rounds. The clock
tree stage stops if a pin's lead is outside 0.08 to 0.32 ns at its end,
and ``make check-clock-latency`` bounds it to 0 to 0.4 ns after routing. The gate is placed by the placer near the middle of
its loads, and the insertion delay through it must stay within the
specification's 3.0 ns.

Spare cells
~~~~~~~~~~~

The spin has the grade's 96 islands with the same mix and pitches (west
180 um, SRAM column 120 um, east 190 um, bus zone 120 um with alternating
``clk`` and ``hclk`` islands). In the grade the spare flops took every
clock edge (0.70 mW). Here the flops of each region, zone and clock hang
on one ``sg13g2_slgcp_1`` (``spare_gate_REGION_CLOCK``, in the bus zone
``spare_gate_REGION_bus_CLOCK``), placed in a small island of its own
nearest the middle of its flops' islands. Outside the bus zone the ``clk``
islands serve the datapath, so their gates hang on the tree below the idle
gate and stop with it, and a flop that a later change adds there keeps the
datapath's clocking. In the bus zone the islands serve the register side,
so their gates stay on the free ``clk`` and on ``hclk``, and a register
that a change adds there sees a host write while the datapath is
stopped. Opening one gate starts every spare flop of its group. Its ``GATE`` pin is
on a tie-low cell beside it, and a tie-high cell stands next to it. A
metal-only change that uses a spare flop moves ``GATE`` from the tie-low
to the tie-high cell, and must then time the gated tree. The gate's
``SCE`` is ``scan_en``, so scan shift runs through the spare flops. The
tree builder buffers each gated net like any other, and those buffers do
not toggle while the gate is shut. ``scripts/check_spares.py --gated``
checks each spare flop's gate, its branch, clock, scan enable and tie.

Repair buffers
~~~~~~~~~~~~~~

Of the ECO 1 final's 4.79 mW of repair buffers, the rebuffers (3.42 mW)
are the largest share. A buffer's power follows the activity of its net,
and the corner turn's 256 bank output nets switch only about 0.05 mW, so
moving the read merge alone can save about 0.1 mW, inside the layout
noise. The spin's repair buffers are therefore first ranked by their own
power and by the unit of the net they sit on, from sign-off's
per-instance power. The trial then places the corner turn's read merge in
a region beside the SRAM column's output pins before global placement,
and any group that the ranking shows to carry more, and compares power,
setup and hold at the clock tree stage with the spin's layout without it.
It is taken only if setup and hold hold at both corners.

Idle power
~~~~~~~~~~

While idle the released ECO 1 final draws 10.90 mW: 4.83 mW in the clock
network, 5.22 mW of register internal power in about 900 free-running
flops (0.042 pJ a cycle each, both clock edges), 0.73 mW in the SRAMs'
clock edges and the rest in logic and leakage. With the gate shut only the
free-clock logic takes edges: about 150 flops on ``clk`` (0.9 mW at the
same rate), the slave's 47 flops on ``hclk`` (about 0.1 mW), about 45
clock gate pins on the free tree, and the tree that feeds them and the
bus-zone spare gates. In the configuration phase the gate opens for about
22 ``clk`` cycles of each calibration access, so the datapath's running
clock (7 to 9 mW) is on for about 15% of the time.

.. list-table::
   :header-rows: 1

   * - State
     - Released (ECO 1 base, final)
     - Spin, estimate
   * - ``CTRL.enable`` clear
     - 10.80, 10.90 mW
     - about 1.1 mW
   * - ``CTRL.enable`` clear, a sample held at the port
     - not measured
     - about 1.1 mW (the held pins do not toggle)
   * - Enabled, no frame
     - 10.80, 10.90 mW
     - about 1.1 mW
   * - Configuration
     - 11.85, 12.01 mW
     - about 2.3 to 2.6 mW

Targets
~~~~~~~

The streaming bound is on sign-off's power outside the SRAMs
(``power_mw - macro_power_mw``) in the window, because the analysis
weighs the SRAM clock states as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
independent and would read the SRAM change as 7.9 mW instead of the
0.46 mW counted edge by edge. Each revision's bound is the reachable
figure plus the clock trial's half range and 0.7 mW of layout noise:

.. list-table::
   :header-rows: 1

   * - Revision
     - Released (ECO 1)
     - Clock buffers
     - Register file
     - Reachable
     - Half range, noise
     - Bound
   * - Base
     - 71.90 mW
     - -4.30 mW
     - -0.45 mW
     - 67.15 mW
     - +0.35, +0.7 mW
     - 68.2 mW
   * - Final
     - 75.01 mW
     - -3.30 mW
     - -0.45 mW
     - 71.26 mW
     - +0.35, +0.7 mW
     - 72.3 mW

The final's clock saving is the mean of its first two trials (-2.99 and
-3.69 mW, -3.34 mW), which the locked figure rounds to -3.30 mW. The base
has one clock trial, so it takes the final's half range. The
SRAMs are held by their clock-edge energy counted in the window (``make
sram-energy``) at most 11.95 mW, against 12.37 mW released and 11.904 mW
expected with the SRAM strobes. The streaming power given to the top is
``power_mw`` plus the counted less the weighted SRAM clock-edge energy, and
the IR check takes that difference through ``[power] macro_mw``. Idle
power is at most 3.0 mW in each of the three idle states, measured by
``make power-states`` with sign-off's extraction, and the configuration
phase is reported beside it. Every 1.x target holds at both corners with
OCV, with the clock insertion delay at most 3.0 ns through the new gates.

Results
~~~~~~~

The spin's first development sign-off runs signed off both revisions
(``runs/2026-12-22-lp-spin.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Bound
   * - Power outside the SRAMs, streaming
     - 67.57 mW
     - 71.28 mW
     - 68.2, 72.3 mW
   * - SRAM clock-edge energy counted
     - 11.90 mW
     - 11.90 mW
     - 11.95 mW
   * - Idle, worst of the three states
     - 1.25 mW
     - 1.33 mW
     - 3.0 mW
   * - Configuration
     - 3.21 mW
     - 3.26 mW
     - reported
   * - Clock insertion, worst
     - 2.46 ns
     - 2.47 ns
     - 3.0 ns
   * - SRAM clock lead
     - 0.012 to 0.279 ns
     - 0.014 to 0.252 ns
     - 0 to 0.4 ns

Against the released ECO 1 layouts the power outside the SRAMs falls by
4.33 mW (base) and 3.73 mW (final), the streaming figure for the top by
about 4.8 and 4.2 mW, and idle power by 88%. The idle figures came out
near the revised estimate, and the configuration phase above it (3.2 mW
against 2.3 to 2.6 mW). The repair-buffer trial cost 0.6 to 1.0 mW in
every pair and was not taken. The tree builder's own skew (163 and 209 ps)
stays above the tree's aim of 0.15 ns, which the builder counts as passing
with its reserve; a tighter aim did not lower it, and timing holds at
every corner.
