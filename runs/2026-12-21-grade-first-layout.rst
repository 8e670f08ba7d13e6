First layouts of the 163.84 MHz grade with the 1.1 RTL
======================================================

Before any RTL change, both revisions were laid out with the grade's
constraints (``constraints/func_164.sdc``) and the 1.1 RTL, which has no
flag in it, to find out which paths the new period binds. The first run
kept every 1.x flow setting (commit 719467c). The second took the grade's
SRAM clock lead and routing margin from ``flow/grade_164.tcl`` (commit
7eaf337). Each ran from synthesis to the final extraction at 4 threads, in
about 15 minutes. The figures are the flow's own reports at the slow
corner (``build/164-REV/reports``), not sign-off's.

1.x flow settings
-----------------

Synthesis met 6.10 ns by its estimate with 45,434 cells in the base and
47,506 in the final. Placement repaired to +0.177 and +0.176 ns. After
routing and extraction both missed:

.. code-block:: text

   base   final  worst slack max -0.081   tns -0.161
          -0.081  u_ahb.u_bridge.access_address[0] -> u_ahb.u_bridge.read_data[4]
          -0.029  u_corner_turn.read_select_2[1]   -> u_corner_turn.g_queue[1].word[28]
          -0.012  u_corner_turn.read_select_2[1]   -> u_corner_turn.out_q[12]
   final  final  worst slack max -0.183   tns -0.183
          -0.183  u_corner_turn.read_select_2[1]   -> u_corner_turn.out_i[10]
          +0.072  u_corner_turn.read_select_2[1]   -> u_corner_turn.g_queue[0].word[10]

The repair after routing had left +0.129 (base) and +0.187 ns (final) on
nominal capacitance. The final extraction times the slow corner with 12%
more, and lost 0.21 and 0.37 ns. On the base's path a ``nand3_1`` and an
``a21o_1`` of the register read mux took 1.65 and 0.97 ns, driving wires
that the repair had judged at nominal capacitance. The corner turn's path
runs from ``read_select_2`` through the eight-way word select and the
normalising shift, the path that was worst in both 1.1 sign-offs.

The SRAM clock pins led the registers' mean arrival by 0.03 to 0.28 ns
(base) and 0.11 to 0.36 ns (final). The reads had +0.11 to +0.38 ns (base)
and +0.21 to +0.49 ns (final), and the tightest SRAM inputs, the enables,
0.56 ns (base) and 0.58 ns (final).

Grade flow settings
-------------------

Cause and fix: the reads are the grade's known tight paths (doc/plan.rst,
SRAM read) and the inputs had room, so the SRAM clocks now lead by 0.2 to
0.45 ns. The repair after routing keeps 0.4 ns of setup margin in place of
0.15 ns, to cover the slow corner's capacitance that it does not see. The
RTL was unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.x settings
     - Base, grade settings
     - Final, 1.x settings
     - Final, grade settings
   * - Setup slack after the clock tree
     - -0.014 ns
     - +0.202 ns
     - +0.147 ns
     - -0.003 ns
   * - Setup slack at global routing
     - +0.114 ns
     - +0.301 ns
     - +0.221 ns
     - +0.181 ns
   * - Setup slack, routed and extracted
     - -0.081 ns
     - +0.188 ns
     - -0.183 ns
     - +0.110 ns
   * - Hold slack, routed and extracted
     - +0.109 ns
     - +0.109 ns
     - +0.128 ns
     - +0.126 ns
   * - SRAM clock lead, slow corner
     - 0.03 to 0.28 ns
     - 0.27 to 0.37 ns
     - 0.11 to 0.36 ns
     - -0.01 to 0.41 ns
   * - SRAM read slack, worst
     - +0.109 ns
     - +0.347 ns
     - +0.212 ns
     - +0.211 ns
   * - Detailed routing violations
     - 0
     - 0
     - 0
     - 0

In the final one SRAM clock pin ended 0.014 ns after the mean rather than
before it: the buffer that feeds it came out slower than the 0.15 ns that
the stage allows for. Its read still had +0.21 ns.

The grade's RTL (doc/plan.rst, Pipeline changes) adds its stages on top of
these settings, chiefly to take the corner turn's read mux off the period.

The sign-off command's timing checks alone (``--only
slack,electrical,clocks``) on the base of the second run passed, with
setup slack +0.285 ns and hold slack +0.078 ns (``shift`` mode, fast
corner), clock insertion 1.643 ns and port skew 0.102 ns. Flow and sign-off
agree within 0.1 ns here, as in 1.x.
