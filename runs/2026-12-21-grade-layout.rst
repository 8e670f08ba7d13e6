Layouts of the 163.84 MHz grade's RTL
=====================================

The grade's RTL (doc/plan.rst, Pipeline changes: the corner turn's bank
select decoded ahead, an input stage in the premultiplier and in each
twiddle step, a phase factor stage and the calibration saturation flag) was
laid out in both revisions with the grade's flow settings. Synthesis gave
45,212 cells and 7,170 registers in the base and 47,540 and 7,354 in the
final, 278 registers more than the 1.1 RTL in each. The figures are the
flow's reports at the slow corner (``build/164-REV/reports``).

First run (commit 7f42c07)
--------------------------

The final routed with +0.121 ns. The base missed badly after routing and
extraction:

.. code-block:: text

   worst slack max -0.491   tns -12.376
   -0.491  u_corner_turn.read_bank_2[0] -> u_corner_turn.g_queue[1].word[14]
   -0.478  u_corner_turn.read_bank_2[0] -> u_corner_turn.out_i[14]

   Pin            Limit    Slew   Slack
   remap11569/D    2.51    2.63   -0.12 (VIOLATED)
   _75301_/Y       2.51    2.62   -0.12 (VIOLATED)

On the path one ``a22oi_1`` of the read select, which merges the words of
two banks, drove 0.2 pF of wire to the next gate and took 2.62 ns. The
repair after routing times nominal capacitance, where the net's slew stayed
under the limit less the 15% margin, so it neither buffered the net nor
upsized the gate, and it stopped at -0.059 ns there. At the slow corner
the 12% more capacitance raised the slew past the limit of 2.51 ns: a weak
gate's slew grows faster than its load. The same RTL had routed with
+0.332 ns in an earlier run without the flag, so the net is a placement
outcome rather than a fault of the RTL.

Fix: the grade keeps a slew and capacitance margin of 30% at global routing
and after routing (commit d96ff2e), so such a net is buffered while the
wires are still estimated.

Second run (commit d96ff2e)
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, first run
     - Base, second run
     - Final, first run
     - Final, second run
   * - Setup slack at placement
     - +0.176 ns
     - +0.176 ns
     - +0.150 ns
     - +0.150 ns
   * - After the clock tree
     - +0.108 ns
     - +0.108 ns
     - +0.304 ns
     - +0.304 ns
   * - At global routing
     - +0.104 ns
     - +0.192 ns
     - +0.191 ns
     - +0.177 ns
   * - Routed and extracted
     - -0.491 ns
     - +0.110 ns
     - +0.121 ns
     - +0.212 ns
   * - Hold, routed and extracted
     - +0.106 ns
     - +0.109 ns
     - +0.122 ns
     - +0.126 ns
   * - Slew or capacitance over the limit
     - 2 pins
     - none
     - none
     - none
   * - SRAM clock lead, slow corner
     - 0.10 to 0.34 ns
     - 0.10 to 0.34 ns
     - 0.29 to 0.35 ns
     - 0.29 to 0.35 ns
   * - Instance area
     - 1,498,573 um2
     - 1,501,247 um2
     - 1,533,779 um2
     - 1,532,917 um2
   * - Detailed routing violations
     - 0
     - 0
     - 0
     - 0

The worst paths of the second run:

.. code-block:: text

   base   +0.110  u_corner_turn.u_bank_a2.frame_data[13] -> u_corner_turn.g_queue[1].word[13]
          +0.181  u_cal.u_bank0.u_macro (A_DOUT)        -> u_cal.u_bank0.frame_data[15]
   final  +0.212  u_corner_turn.read_bank_2[4]           -> u_corner_turn.out_q[6]
          +0.294  u_cal.gain_3[15]                       -> u_cal.q_high_real_4[18]
          +0.308  u_premult.input_im[9]                  -> u_premult.qi_high[21]

The corner turn's read still limits both revisions, now on the captured
word's wire from its bank to the output register rather than on the
select's decode. In the base one SRAM clock pin (``u_cal.u_bank0``) led by
only 0.10 ns, outside the window of 0.2 to 0.45 ns: the buffer that the
stage put at its pin came out slower than the 0.15 ns it allows for. Its
read had +0.181 ns.
