Design review
=============

The plan was reviewed twice by readers who had no part in writing it and who
worked concrete cases through it by hand. The first review gave DR1 to DR10,
which were fixed in the plan before design work began. The second review gave
R1 to R6. Each row names the failing case, its severity, the fix, and the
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
