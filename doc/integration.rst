Feldspar-BF integration notes
=============================

These notes tell you how to place ``feldspar_bf`` in the chip: its outline,
pins, clocks, resets, supplies, views and test access. The behaviour at the
ports is in interface.rst. Every figure names the run that made it. A figure
that no run has measured yet is marked as open rather than estimated.

Outline
-------

The outline was fixed at RTL freeze (commit 01150ae) from the base netlist.
The figures come from the signed-off layout (``runs/2026-12-20-signoff.rst``,
commit 9956b7e), whose outline equals that of the placement run at 32 zones
(``runs/2026-12-20-placement-zones-32.rst``). The final revision keeps it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,884.96 by 1,258.74 um
   * - Core
     - 1,865.76 by 1,243.62 um, 9.60 um in from the west and east edges and
       7.56 um from the south and north edges
   * - SRAMs
     - Twelve ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 by 118.78 um) in
       one column of two, 668.58 um to 1,522.02 um from the west edge, with
       20 um keep-outs on its sides; the corner-turn eight
       against the south edge of the core, the calibration four against the
       north edge
   * - Routing layers
     - Metal2 to Metal5 for signals, TopMetal1 for the supply straps
   * - Layers left to you
     - TopMetal2, over the whole outline

Pins
----

Signal pins sit on the die edge in the order of the list. The north and south
groups lie west of the SRAM column, so the column's edge stays free for the
supply.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer, pitch
   * - West, middle third
     - ``smp_valid``, ``smp_ready``, ``smp_first``, ``smp_bin``,
       ``smp_zone``, ``smp_i``, ``smp_q``
     - 42
     - Metal3, 3.36 um
   * - East, middle third
     - ``beam_valid``, ``beam_ready``, ``beam_first``, ``beam_last``,
       ``beam_exp``, ``beam_i``, ``beam_q``
     - 41
     - Metal3, 3.36 um
   * - North, west of the SRAM column
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hreadyout``,
       ``hresp``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``haddr``, ``hwdata``, ``hrdata``
     - 97
     - Metal2, 5.76 um
   * - South, west of the SRAM column
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 20
     - Metal2, 4.80 um

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Insertion delay, slow corner
   * - ``clk``
     - 7.1806 ns (139.264 MHz); 40 ns in scan shift
     - Datapath, all SRAMs, register file, zone table
     - 1.761 ns worst, 1.597 ns mean
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``; 40 ns in scan shift
     - AHB-Lite slave and its half of the bridge
     - 0.731 ns worst

The insertion delay is the worst rising arrival at a register or SRAM clock
pin, after the port, at the slow corner with the routed parasitics. Its limit
is 3.0 ns for each clock. ``make check-clock-latency`` measures it once
``make final`` has written the routed layout. The figures above come from
the signed-off layout (``runs/2026-12-20-signoff.rst``, commit 9956b7e).

Port budgets
------------

Each budget is the delay that the constraints leave outside the block. It
counts from the mean clock arrival at the block's registers, not from the
clock port. Balance your tree so that the registers that talk to these pins
see the clock near that mean arrival, and keep your path within the budget.
An input budget is the time from the clock edge to the pin; an output budget
is the time that you have from the pin to your register. Every minimum is 0,
so the block checks hold against a path with no delay outside. The
constraints assume a ``sg13g2_buf_4`` driving each input and 20 fF on each
output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_first``, ``smp_bin``,
       ``smp_zone``; ``smp_ready``
     - ``clk``
     - 4.67 ns
     - 4.67 ns
   * - ``beam_ready``; ``beam_valid``, ``beam_i``, ``beam_q``,
       ``beam_exp``, ``beam_first``, ``beam_last``
     - ``clk``
     - 2.87 ns
     - 2.87 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hmastlock``, ``hwdata``, ``hready``;
       ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - 10.0 ns
     - 10.0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``; ``scan_out[6:0]``
     - ``clk``
     - 3.59 ns
     - 3.59 ns
   * - ``scan_in[7]``; ``scan_out[7]``
     - ``hclk``
     - 10.0 ns
     - 10.0 ns
   * - ``rst_n``
     - ``clk``
     - 3.59 ns, and at most 7.18 ns to the synchronizer
     - none

In scan shift every port has half of the 40 ns period, 20 ns, on its clock:
``scan_in[7]``, ``scan_out[7]`` and the AHB-Lite ports on ``hclk``, all
others on ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - ``rst_n``
     - Asynchronous, at any time
     - Through a two-flop synchronizer on ``clk`` inside the block
       (``reset_sync``), so you may release it at any time. ``test_mode`` = 1
       bypasses the synchronizer, and the port then drives every reset pin
       of the ``clk`` domain.
   * - ``hresetn``
     - Asynchronous, at any time
     - Synchronously to ``hclk``, by your AHB system, as AHB-Lite requires.
       The block uses it directly, with no synchronizer, and times its
       recovery and removal against the 10.0 ns input budget of the table
       above. Release it from a register on ``hclk``.

The two resets are independent. What each one clears and keeps is in
interface.rst, section Resets.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins
are its TopMetal1 straps: 2.2 um wide, running north to south over the full
height of the core, alternating ``VSS`` and ``VDD`` every 37.8 um, so each
net has a strap every 75.6 um. The first ``VSS`` strap is centred 52.84 um
and the first ``VDD`` strap 90.64 um from the die's west edge; there are 25
``VSS`` and 24 ``VDD`` straps (power grid of the same run).

Your TopMetal2 straps run east to west across the block, with ``VDD`` at
y = 50 + 200 i um and ``VSS`` at y = 150 + 200 i um from the die's south
edge, so each net has a strap every 200 um. Drop vias from each of them to
every block strap of the same net that it crosses: with this die that is 7
rows of 24 points for ``VDD`` (y = 50 to 1,250 um) and 6 rows of 25 points
for ``VSS`` (y = 150 to 1,150 um). Those points feed the block. TopMetal2 is
yours; the block puts nothing on it.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Measured
   * - Block's own static drop on each rail, from the feed points above
     - 3% of the supply (36 mV)
     - ``VDD`` 0.11% (1.33 mV), ``VSS`` 0.09% (1.05 mV) at 33.07 mW of
       workload power (``runs/2026-12-20-signoff.rst``)

In a hierarchy the drops of the levels add: the 3% covers the block from
its TopMetal1 straps down to the cells, and the drop of your grid down to
the feed points comes on top of it.

Views
-----

The flow writes each view into ``build/base/views`` (``make views``); the
constraints are committed. Each corner's Liberty view is written in an
OpenROAD session of its own, so that the fast view carries the fast
clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS
     - ``build/base/views/feldspar_bf.gds``
     - ``make views``
   * - DEF
     - ``build/base/final/feldspar_bf.def``
     - ``make final``
   * - Netlist
     - ``build/base/views/feldspar_bf.v``
     - ``make netlist``
   * - SPEF, slow and fast
     - ``build/base/views/feldspar_bf_slow.spef``, ``feldspar_bf_fast.spef``
     - ``make spef``
   * - SDC, functional and scan shift
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - committed
   * - LEF abstract
     - ``build/base/views/feldspar_bf.lef``
     - ``make lef``
   * - Liberty, one per corner
     - ``build/base/views/feldspar_bf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make lib``

Test
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``test_mode``
     - 1 during all scan test: bypasses the ``rst_n`` synchronizer. Tie it
       to 0 in operation.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It also opens every clock gate, so the
       whole chain shifts. Tie it to 0 in operation.
   * - ``scan_in[k]``, ``scan_out[k]``
     - Chain ``k``. Chains 0 to 6 are on ``clk``, chain 7 on ``hclk``.

Shift at 25 MHz (40 ns) on both clocks, with ``rst_n`` and ``hresetn`` held
high. Each chain stays inside one clock domain, and each synchronizer's two
flops follow each other in their chain. The chain lengths come from the
flow's stitching report (``build/base/scan_chains.tsv``) of the same run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``clk``
     - 970 each
   * - 6
     - ``clk``
     - 969
   * - 7
     - ``hclk``
     - 103

``make check-scan`` flushes a pattern through every chain of the netlist in
simulation and checks each ``scan_out[k]`` after exactly its chain's length
(tests/README.rst).
