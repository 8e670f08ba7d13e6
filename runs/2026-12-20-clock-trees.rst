Clock trees
===========

These runs took the placed design (main at 4b2b78e, 44,305 cells after
synthesis, core 1,854.24 by 1,236.06 um) through the new clock tree stage at
8 threads, with the slow and fast corners loaded together and the SRAM clock
pins taken off ``clk`` before the tree was built.

First tree
----------

The tree builder was given clusters of 8 sinks (the library's fanout limit),
160 um between buffers, a skew bound of 150 ps and a sink slew of 200 ps, and
left free to pick its cells.

.. code-block:: text

   [INFO CTS-0018]     Created 2104 clock buffers.
   [INFO CTS-0102]  Path depth 31 - 36
   [INFO CTS-0901]  Latency 3276.5 - 3389.7 ps, skew 113.2 ps, largest slew at a register 194.0 ps

A latency of 3.3 ns misses the 3.0 ns limit. The path to one register showed
why: the trunk is built of ``inv_1``, ``inv_2`` and ``buf_2`` stages of 0.1 to
0.2 ns each, and after level 16 the tree pads the ungated branches with chains
of ``inv_1`` to match the branches behind the 163 clock gates, which arrive
0.7 ns later. The same latency also cost 0.24 ns on the recovery check of the
reset synchronizer, whose ``rst_n`` input delay counts from the mean arrival.

Buffers of drive 4 and up
-------------------------

The next tree had only ``buf_4``, ``buf_8`` and ``buf_16`` to work with, no
inverters, ``buf_16`` at the root and up to 300 um between buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Buffers of drive 4 and up
   * - Clock buffers of ``clk``
     - 2,104
     - 1,408
   * - Path depth
     - 31 to 36
     - 15 to 16
   * - Latency of ``clk`` at the slow corner (ns)
     - 3.28 to 3.39
     - 2.16 to 2.29
   * - Skew of ``clk`` (ps)
     - 113
     - 135
   * - Latency of ``hclk`` (ns)
     - 0.91 to 0.92
     - 0.65 to 0.71
   * - Largest slew at a register (ps)
     - 194
     - 159

The mean arrival of ``clk`` is now 2.23 ns at the slow corner and 0.98 ns at
the fast one. The trunk reaches the leaf next to a clock gate in 1.72 ns and
the gated branch adds 0.68 ns, so the gates set the latency.

Port delays read before the tree
--------------------------------

The first global routing stage read the constraints before it set
``::clock_tree_built``, so every port budget counted from an ideal clock
while the registers were 2.2 ns late. Setup repair then saw
``smp_ready`` 0.64 ns short, and hold repair put five ``dlygate4sd3`` cells
(3.2 ns) behind ``beam_ready``. Each stage behind the tree now estimates
wires, sets the flag and only then reads the constraints, so that the port
delays count from the register nearest the mean. With that, global routing
started from +0.65 ns of setup slack instead of -0.64 ns, and no delay
cells were put on the ports.

SRAM clock pins
---------------

The SRAM clock pins were first hung on the nearest net of the tree with room
that reached a clock gate or a register. Five of them landed on nets behind
the gates of the SRAM capture registers. The routed netlist failed the
sign-off workload in the power check (frame 0, beam 0: ``i 531`` against
``420``) on every start state, while the synthesized netlist passed the same
bench, and ``make equivalence-routed`` refused it:

.. code-block:: text

   diagnosis: suspect: u_cal.u_bank1.u_macro.A_CLK (pin) net clknet_leaf_4__00499_
   Verdict: NOT-EQUIVALENT (exit 1)

A candidate net must now trace back to the ``clk`` port through buffers
alone. Near ``u_cal.u_bank1`` no such net had room, so a ``buf_8`` at the
SRAM's pin takes the clock from a tree net 0.15 ns earlier, and
``u_cal.u_bank3`` shares it. The routed netlist then proved equivalent to the
RTL in about a minute, and the twelve SRAMs lead the registers' mean by 0.15
to 0.21 ns at the slow corner and by 0.05 to 0.11 ns at the fast one.

Longer spans between buffers
----------------------------

A core sized for 49.5% instead of 50% (the cells had filled 50.03% of the
placeable area, over the utilization check's limit) gave a placement on
which the same settings built a tree of 18 to 19 levels, 2.74 to 2.88 ns,
and the routed layout reached 3.34 ns at ``u_col_fft.u_twiddle_2``. The
path there went through nineteen ``buf_4`` and ``buf_8`` stages of 0.11 to
0.25 ns, each no more than 300 um from the last. A stage costs about
0.15 ns, while 500 um of Metal4 or Metal5 adds under 10 ps at these loads,
so the spans were the cause. On that placement:

.. list-table::
   :header-rows: 1

   * - Buffers, longest span
     - Depth
     - Latency of ``clk`` (ns)
     - Skew (ps)
     - Slew at a register (ps)
   * - ``buf_4`` to ``buf_16``, 300 um
     - 18 to 19
     - 2.74 to 2.88
     - 144
     - 168
   * - ``buf_4`` to ``buf_16``, 600 um
     - 7 to 8
     - 1.62 to 1.72
     - 103
     - 156
   * - ``buf_4`` to ``buf_16``, 1,000 um
     - 7 to 8
     - 1.62 to 1.73
     - 103
     - 155
   * - ``buf_8`` and ``buf_16``, 600 um
     - 8 to 9
     - 1.63 to 1.72
     - 96
     - 126

The flow takes the last. After routing, ``make check-clock-latency`` reads
1.82 ns at worst and 1.68 ns on average for ``clk`` and 0.73 ns for
``hclk`` at the slow corner, and the SRAMs lead the registers' mean by up to
0.32 ns before routing and 0.37 ns after it. Three of them take their clock
through a buffer at their pin.
