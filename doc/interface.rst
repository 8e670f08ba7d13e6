Feldspar-BF interface
=====================

Feldspar-BF takes frames of 1,024 complex element samples and returns 1,024
complex beams for each frame, with one block exponent. This document gives
everything that you can see at its ports and registers. The arithmetic that
turns samples into beams is in the plan (plan.rst, section Arithmetic), and
the reference model in ``model/`` computes it bit for bit.

Both revisions have the same ports, registers, framing, timing and latency.
They differ only in the calibration product: the base revision multiplies
each sample by the real gain of its element, and the final revision by the
complex gain, whose quadrature half the base ignores.

Each revision also exists as ECO 1, a change made on its released layout
that adds one status bit, ``STATUS.calibration_saturation`` (see ECO 1
below). Everything else that this document gives holds for the ECO 1
builds unchanged. The 163.84 MHz grade of each revision has the same
ports and registers, with the bit in its RTL, a faster ``clk`` and a few
cycles more latency (see 163.84 MHz grade at the end). The grade also
exists as ECO 2, a metal-only change that adds ``STATUS.unfocused_frame``
(see ECO 2 below). The low-power spin of each revision behaves at its ports
and registers exactly as ECO 1 does, cycle for cycle, although it stops its
datapath's clock while idle (plan.rst, Low-power spin of the 139.264 MHz
product).

.. list-table::
   :header-rows: 1

   * - Build
     - Calibration product
     - ``STATUS`` bit 2
     - Sign-off name
   * - base 1.0
     - real
     - reads 0
     - ``feldspar_bf-base``
   * - final 1.0
     - complex
     - reads 0
     - ``feldspar_bf-final``
   * - base ECO 1
     - real
     - ``calibration_saturation``
     - ``feldspar_bf_eco1-base``
   * - final ECO 1
     - complex
     - ``calibration_saturation``
     - ``feldspar_bf_eco1-final``
   * - base, 163.84 MHz grade
     - real
     - ``calibration_saturation``
     - ``feldspar_bf_164-base``
   * - final, 163.84 MHz grade
     - complex
     - ``calibration_saturation``
     - ``feldspar_bf_164-final``
   * - base, 163.84 MHz grade, ECO 2
     - real
     - ``calibration_saturation``, and bit 3 ``unfocused_frame``
     - ``feldspar_bf_eco2-base``
   * - final, 163.84 MHz grade, ECO 2
     - complex
     - ``calibration_saturation``, and bit 3 ``unfocused_frame``
     - ``feldspar_bf_eco2-final``
   * - base, low-power spin
     - real
     - ``calibration_saturation``
     - ``feldspar_bf_lp-base``
   * - final, low-power spin
     - complex
     - ``calibration_saturation``
     - ``feldspar_bf_lp-final``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Sample clock, 139.264 MHz (7.1806 ns). Every port except the AHB-Lite
       ports is timed to it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. Asserted asynchronously,
       released internally through a two-flop synchronizer. Hold it low for
       at least one ``clk`` period.
   * - ``hclk``
     - in
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Reset of the ``hclk`` domain, active low. Asserted asynchronously and
       released synchronously to ``hclk``, as AHB-Lite requires. It drives the
       slave's flops directly, so the slave leaves reset on the same ``hclk``
       edge as the master.
   * - ``test_mode``
     - in
     - 0 in operation. 1 bypasses the reset synchronizer for scan test.
   * - ``scan_en``
     - in
     - 0 in operation. 1 shifts the scan chains.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains 0 to 7. Chain 7 holds the ``hclk`` domain.

Sample input
------------

A transfer happens on a rising ``clk`` edge with ``smp_valid`` and
``smp_ready`` both high. ``smp_ready`` comes from a flop, so it never depends
on ``smp_valid`` in the same cycle. The data ports may take any value while
``smp_valid`` is low, and ``smp_valid`` may fall again without a transfer.
Only transferred samples enter the block. In Where requests meet, a sample
is offered from the start of the offer that ends in its transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``smp_valid``
     - 1
     - A sample is offered.
   * - ``smp_ready``
     - 1 (out)
     - The block takes the offered sample on this edge.
   * - ``smp_i``, ``smp_q``
     - 12 each
     - In-phase and quadrature sample, two's complement.
   * - ``smp_first``
     - 1
     - The sample is element 0 of a frame.
   * - ``smp_bin``
     - 8
     - Frequency bin of the frame, read with the sample that has
       ``smp_first``.
   * - ``smp_zone``
     - 7
     - Focus zone of the frame, read with the sample that has ``smp_first``.

A frame holds the samples of elements 0 to 1,023 in row order: element
``n`` sits in row ``n / 32`` and column ``n mod 32`` of the array.

Framing
~~~~~~~

``smp_first`` decides where frames start.

* A frame opens on a transferred sample with ``smp_first`` set, and closes
  after its 1,024th sample.
* A sample transferred while no frame is open and without ``smp_first`` is
  dropped, and sets ``STATUS.frame_error``.
* A sample with ``smp_first`` that is transferred while a frame is open
  closes that frame early. The block holds ``smp_ready`` low while it feeds
  zero samples in place of the missing elements, then opens the new frame with
  the waiting sample. This also sets ``STATUS.frame_error``. The short frame
  is processed as a whole frame whose missing samples are zero.

``CTRL.enable`` set to 0 stops acceptance at the next frame boundary.
With ``CTRL.enable`` at 0, an early ``smp_first`` closes the open frame with
zeros but opens no frame: it and any sample transferred after it are
dropped. Once no frame is open, ``smp_ready`` stays low until
``CTRL.enable`` is 1 again. A frame that is open when ``CTRL.enable`` falls
is completed. Frames that have been accepted are always processed to their
last beam. ``smp_ready`` rises on the first ``clk`` edge after the edge on
which a write of 1 to ``CTRL.enable`` takes effect.

Beam output
-----------

A transfer happens on a rising ``clk`` edge with ``beam_valid`` and
``beam_ready`` both high. While ``beam_valid`` is high and ``beam_ready`` is
low, every output holds its value. ``beam_valid`` never falls without a
transfer. ``beam_ready`` may stay low for any time and may change in every
cycle. No beam is lost or repeated.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``beam_valid``
     - 1 (out)
     - A beam is offered.
   * - ``beam_ready``
     - 1
     - The detector takes the beam on this edge.
   * - ``beam_i``, ``beam_q``
     - 16 each (out)
     - Beam, two's complement.
   * - ``beam_exp``
     - 5 (out)
     - Block exponent, 0 to 10, constant through a frame. The beam multiplied
       by 2 to the power ``beam_exp`` is the unscaled result (plan.rst,
       section Arithmetic).
   * - ``beam_first``
     - 1 (out)
     - The beam is the frame's first.
   * - ``beam_last``
     - 1 (out)
     - The beam is the frame's last.

Beams leave in column order. Beam ``j`` of a frame is the column-frequency
``k = j / 32`` and the row-frequency ``m = j mod 32``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With samples offered in every cycle and ``beam_ready`` held high, the block
takes one sample and gives one beam in every cycle, that is one frame per
1,024 cycles. Without back-pressure the first beam of such a frame comes
1,126 cycles after its first sample, counted from the edge that transfers
the frame's first sample to the first edge on which ``beam_valid`` is high.

The first beam of a frame whose samples are transferred one per cycle is
offered within 1,200 cycles of the edge that transfers its first sample,
whatever the traffic before it, provided that ``beam_ready`` stays high from
that edge until the first beam is transferred. A gap inside a frame adds its
length, and so does the zero fill that the first sample of a frame opened by
an early ``smp_first`` waits through.

Back-pressure on ``beam_ready`` fills the block's buffers and then lowers
``smp_ready``. How many samples it takes before ``smp_ready`` falls is not
specified.

AHB-Lite slave
--------------

The slave follows AHB-Lite. It takes single 32-bit transfers (``hsize`` = 2,
``htrans`` NONSEQ or SEQ) with ``hsel`` and ``hready`` high.
``hburst``, ``hprot`` and ``hmastlock`` are ignored. An IDLE or BUSY
transfer gets a zero-wait OKAY response. Every mapped access crosses into
the ``clk`` domain, so the slave holds ``hreadyout`` low before its OKAY
response: for 5 ``hclk`` cycles on a register or zone access (4 or 5 in the
163.84 MHz grade) and for 6 or 7 on a calibration word (5 or 6 in the
grade), when the ``clk`` side is idle. The wait for the previous access to
clear the ``clk`` side, for the calibration bank in back-to-back traffic
and, after ``hresetn``, for an access left from before it, makes at most 10
wait states before the OKAY response (8 in the grade). An access in
progress when ``rst_n`` is asserted can instead end with ERROR after at
most 12 cycles with ``hreadyout`` low, the first cycle of the ERROR
response included.

Every mapped access acts in one ``clk`` cycle, which is fixed by where the
``hclk`` edge that samples its address phase, and the ``hclk`` edges after
it, fall among the ``clk`` edges. A read returns the register's value from before that
cycle's closing edge, and a write takes effect on that edge.

The slave answers with the two-cycle ERROR response, without any effect,
when:

* the address is not mapped, or a zone address is at or beyond ``ZONES``;
* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0;
* the ``clk`` domain is in reset, or has not yet returned to operation after
  one, except for an access already in progress when ``rst_n`` is asserted
  (see Resets).

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Unused bits read as 0, and writes to them are
ignored. A write to a read-only register is ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``: accept frames.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``busy`` (read only): a frame is open or still in the block.
       It rises on the first ``clk`` edge after the edge that transfers a
       sample (a dropped sample included, for one cycle) and falls on the
       first edge after the edge that transfers the last beam of the last
       frame in the block.
       Bit 1 ``frame_error``: sticky, set by a dropped sample or an early
       ``smp_first``, cleared by writing 1. It is set on the second ``clk``
       edge after the edge that transfers the dropped sample or the early
       ``smp_first``, one edge later for every cycle in which an earlier
       sample waits in the input buffer or back-pressure holds the
       calibration stage. An early ``smp_first`` that opens no frame sets
       it again when it is dropped, on the second ``clk`` edge after the
       edge that feeds the open frame's last element, one edge later for
       every cycle in which back-pressure then holds the calibration stage.
       Bit 2 ``calibration_saturation`` (ECO 1 only, 0 in 1.0): sticky, set
       when the calibration product of a transferred sample saturates,
       cleared by writing 1.
       Bit 3 ``unfocused_frame`` (ECO 2 of the 163.84 MHz grade only, 0 in
       every other build): sticky, set when a frame opens with
       ``smp_zone`` at or beyond ``ZONE_COUNT`` (32), cleared by writing 1.
   * - 0x008
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames whose last beam has been transferred, modulo 2^32.
   * - 0x00C
     - ``LAST_EXP``
     - RO
     - 0
     - Bits 4:0: ``beam_exp`` of the last frame counted in ``FRAME_COUNT``.
   * - 0x010
     - ``BIN_BASE``
     - RW
     - 0
     - Bits 15:0: frequency of bin 0.
   * - 0x014
     - ``BIN_STEP``
     - RW
     - 0
     - Bits 15:0: frequency step between bins.
   * - 0x018
     - ``ZONE_COUNT``
     - RO
     - ``ZONES``
     - Number of entries in the focus-zone table.
   * - 0x400 + 4z
     - ``ZONE[z]``
     - RW
     - none
     - Bits 23:0: focusing coefficient of zone ``z``, for ``z`` below
       ``ZONES``.
   * - 0x1000 + 4n
     - ``CAL[n]``
     - RW
     - none
     - Calibration word of element ``n``, 0 to 1,023. Bits 15:0 are the real
       gain and bits 31:16 the quadrature gain, both two's complement with
       16384 for 1.0. The base revision ignores the quadrature gain, and the
       final revision forms the complex product of the sample and the gain
       (plan.rst, Calibration).

``ZONES`` is a parameter of the design (``ZONE_COUNT`` reads it). A frame
whose ``smp_zone`` is at or beyond ``ZONES`` is focused with a coefficient
of 0, that is with no focusing phase.

Resets
------

``rst_n`` alone
   Every frame in flight is discarded. ``smp_ready`` is low during the reset
   and afterwards until software sets ``CTRL.enable``. ``beam_valid`` is low
   during the reset and afterwards until a frame accepted after the reset has
   been processed. The registers return to their reset values, so ``CTRL.enable``
   is 0. The zone table keeps its contents. The calibration table is not
   guaranteed after ``rst_n``, because the reset can cut an SRAM access
   short: software must write it again before it sets ``CTRL.enable``. After
   the reset the block drops samples until one carries ``smp_first``. The
   AHB-Lite slave keeps working: while the ``clk`` domain is in reset and for
   a few cycles after it, every access gets the ERROR response and has no
   effect. The ``clk`` domain leaves reset on the second rising ``clk`` edge
   after ``rst_n`` rises. With no access in progress at the release, an
   access whose address phase is sampled on the second rising ``hclk`` edge
   after the fifth rising ``clk`` edge that follows the rise, or earlier,
   gets ERROR and has no effect. One sampled on the third such ``hclk`` edge
   or later is carried out. Software that must know can repeat an access
   until it gets OKAY. An access
   that is in progress when ``rst_n`` is asserted ends with OKAY or ERROR.
   Whether a write in progress then takes effect is not defined.

``hresetn`` alone
   The AHB-Lite slave and its half of the bridge return to idle. Frames keep
   flowing, and the registers, zone table and calibration table keep their
   contents. An access that had already reached the ``clk`` domain completes
   there, but its response is lost. The slave takes the first transfer after
   the reset as usual, and holds ``hreadyout`` low until the ``clk`` domain
   has finished any access left from before the reset, so the two never mix.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Calibration write to element ``n`` and the transfer of a sample of
       element ``n``
     - A write whose OKAY response has ended before the sample is offered is
       used for it. A write whose address phase starts after the sample's
       transfer is not used for it, provided that ``smp_ready`` stays high
       from that transfer until the sample enters the calibration stage.
       Under back-pressure a transferred sample can wait inside the block,
       and a write that completes while it waits may be used for it. In all
       other cases the order is free.
   * - Calibration read or write and the frame's calibration reads
     - The frame's read goes first. The AHB-Lite access waits for a cycle in
       which its SRAM bank is idle, which in back-to-back traffic takes at most
       three ``clk`` cycles. A read during back-pressure returns the addressed
       word and never changes the gain of a sample in flight.
   * - Zone, ``BIN_BASE`` or ``BIN_STEP`` write and a frame
     - The values are read once per frame, when its first sample enters the
       phase generator. A write whose OKAY response has ended before the
       frame's first sample is offered is used for the frame. A write whose
       address phase starts after that sample's transfer is used from a later
       frame, provided that ``smp_ready`` stays high from that transfer until
       the sample enters the phase generator.
       In all other cases the order is free.
   * - ``CTRL.enable`` write and the sample stream
     - Takes effect at the next frame boundary. A sample with ``smp_first``
       opens its frame if ``CTRL.enable`` is 1 up to the ``clk`` edge that
       transfers it. One transferred on the edge on which a write of 0 takes
       effect, or earlier, opens its frame, and the frame is completed. One
       transferred after that edge opens no frame and is dropped. A write
       whose OKAY response has ended before the sample is offered acts
       before its transfer, and one whose address phase starts after its
       transfer acts after it. In all other cases the order is free.
   * - ``STATUS.frame_error`` clear and a new frame error in the same cycle
     - The bit stays set.
   * - ``STATUS.calibration_saturation`` clear and a saturating sample
       (ECO 1)
     - A clear whose OKAY response ends before the sample's transfer leaves
       the bit set. A clear whose address phase starts after the edge that
       sets the bit (ECO 1 section) clears it. In the same ``clk`` cycle the
       bit stays set. In all other cases the order is free.
   * - ``STATUS.unfocused_frame`` clear and a frame that opens on a zone of
       32 or more (ECO 2)
     - A clear whose OKAY response ends before the first sample's transfer
       leaves the bit set. A clear whose address phase starts after the
       opening edge (ECO 2 section) clears it. In the same ``clk`` cycle the
       bit stays set. In all other cases the order is free.
   * - ``FRAME_COUNT`` or ``LAST_EXP`` read and the end of a frame
     - The read returns the value before or after the frame. Both change on
       the first ``clk`` edge after the edge that transfers the frame's last
       beam.
   * - AHB-Lite access and ``rst_n``
     - See Resets.
   * - AHB-Lite access and ``hresetn``
     - See Resets.

ECO 1: calibration saturation
-----------------------------

The calibration product is rounded to 16 bits and saturates at 32767 and
-32768 (plan.rst, Calibration). A gain word that is too large for the
samples therefore clips them without any other sign, so ECO 1 adds a sticky
flag for it, ``STATUS`` bit 2 ``calibration_saturation``.

* It is set when the calibration product of a transferred sample saturates
  in ``c_i`` or in ``c_q``: the real product of the base, the complex
  product of the final. A saturation means that the rounded value lies
  above 32767 or below -32768 and was replaced by the bound, so a product
  that rounds to exactly 32767 or -32768 does not set it.
* Only samples of accepted frames count. A sample that is dropped never
  reaches the product, and the zero samples that fill a short frame never
  saturate.
* It is cleared by a write of 1 to bit 2. A write of 0 leaves it. A clear
  and a saturating product in the same ``clk`` cycle leave it set.
* ``rst_n`` clears it. ``hresetn`` leaves it unchanged.

The bit changes on the ``clk`` edge that loads the sample's rounded
product. That is the sixth rising edge after the edge that transfers the
sample in the base, and the seventh in the final, if the block did not
stall in between (the transfer edge itself is not counted). Every cycle in
which back-pressure holds the calibration stage (``beam_ready`` low with the
block's buffers full) or the sample waits in the input buffer adds one edge.
A ``STATUS`` read whose address phase starts after that edge returns 1,
unless a clear or ``rst_n`` has taken effect since. A read whose OKAY
response ends before the sample's transfer returns the value from before
it. In all other cases the read may return either.

A clear meets a saturating sample in the same way. A clear whose OKAY
response ends before the sample's transfer leaves the bit set by that
sample. A clear whose address phase starts after the edge that sets the bit
clears it. In all other cases the order is free, and a clear that takes
effect in the same ``clk`` cycle as the set leaves the bit set.

The bit costs no cycle and no sample: frames, beams, latency and
throughput are the same as in the 1.0 builds. You can build and sign off
an ECO 1 build with ``make signoff-eco1 REV=base`` or ``REV=final``.

ECO 2: unfocused frame
----------------------

The zone table holds ``ZONE_COUNT`` (32) focus zones. A frame whose
``smp_zone`` is 32 or more is focused with a coefficient of 0, so its beams
are the unfocused slice. ECO 2 adds a sticky flag for such frames,
``STATUS`` bit 3 ``unfocused_frame``. It exists only in the ECO 2 builds of
the 163.84 MHz grade, and reads 0 in every other build.

* It is set when a frame opens with ``smp_zone`` at or beyond
  ``ZONE_COUNT``, which is 32 in both revisions, taken from the frame's
  first sample (the one with ``smp_first`` high). Zones 0 to 31 never set
  it, and zones 32, 33 and 127 do.
* Only frames that open count. A dropped sample never sets it, and neither
  does the zone of any sample after the first.
* It is cleared by a write of 1 to bit 3. A write of 0 leaves it. A clear
  and an opening frame in the same ``clk`` cycle leave it set.
* ``rst_n`` clears it. ``hresetn`` leaves it unchanged.

The bit changes on the ``clk`` edge that opens the frame. That is the first
rising edge after the edge that transfers the frame's first sample, if no
earlier sample waits in the input buffer and the calibration stage is not
held (the transfer edge itself is not counted). Every cycle in which
back-pressure holds the calibration stage or an earlier sample waits adds
one edge. A first sample that comes while a frame is still open (an early
``smp_first``) opens its frame only after the open frame has been completed
with zeros, on the edge after that frame's last element. Because
``smp_ready`` comes from a flop, one more sample can be transferred on the
edge after the early first sample; it waits in the input buffer and
belongs to the new frame. With ``CTRL.enable`` at 0 neither opens a frame
(see Framing). A ``STATUS`` read whose address phase starts after the
opening edge returns 1, unless a clear or ``rst_n`` has taken effect since. A read whose OKAY response ends before
the first sample's transfer returns the value from before it. In all other
cases the read may return either.

A clear meets an opening frame in the same way. A clear whose OKAY response
ends before the first sample's transfer leaves the bit set by that frame. A
clear whose address phase starts after the opening edge clears it. In all
other cases the order is free, and a clear that takes effect in the same
``clk`` cycle as the opening edge leaves the bit set.

The bit costs no cycle and no sample: frames, beams, latency and throughput
are those of the 163.84 MHz grade.

163.84 MHz grade
----------------

The grade runs ``clk`` at 163.84 MHz (6.1035 ns, 160 kS/s for each
element). Ports, pins, registers, framing, arithmetic, reset behaviour and
the rules of Where requests meet are those of ECO 1 above (ECO 2 adds
``STATUS.unfocused_frame``), and
``STATUS.calibration_saturation`` behaves exactly as ECO 1 gives it, set on
the sixth (base) or seventh (final) ``clk`` edge after the transfer edge.
Only the figures below differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.x builds
     - 163.84 MHz grade
   * - ``clk``
     - 139.264 MHz (7.1806 ns)
     - 163.84 MHz (6.1035 ns)
   * - Sample port, delay outside the block each way
     - 4.67 ns (65%)
     - 3.967 ns (65%)
   * - Beam port, delay outside the block each way
     - 2.87 ns (40%)
     - 2.441 ns (40%)
   * - First beam after the frame's first sample, without back-pressure,
       counted as in Throughput and latency
     - 1,126 cycles
     - 1,132 cycles

The limit on the first beam stays 1,200 cycles, and throughput stays one
frame per 1,024 cycles. A gap inside a frame adds its length to the
first-beam figure as before. You can build and sign off the grade with
``make signoff-164 REV=164-base`` or ``REV=164-final``.
