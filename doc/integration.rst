Feldspar-BF integration notes
=============================

These notes tell you how to place ``feldspar_bf`` in the chip: its outline,
pins, clocks, resets, supplies, views and test access. The behaviour at the
ports is in interface.rst. Every figure names the run that made it.

Revisions
---------

The block comes in two revisions with the same outline, pins, SRAM
placement, power grid, clocks, port budgets and registers. The base revision
multiplies each sample by a real element gain. The final revision multiplies
it by a complex gain, using the quadrature half of the calibration word, and
has about 2,400 more cells. You can put either into the chip without
changing anything around it, because ``make check-match`` compares the
final's routed DEF with the base's and requires the die, the core, every pin
and every SRAM to be equal.

.. list-table::
   :header-rows: 1

   * - Revision
     - Built by
     - Sign-off configuration
   * - Base
     - ``make views`` (``REV=base`` is the default)
     - ``signoff run signoff/feldspar_bf.toml``
   * - Final
     - ``make views REV=final``
     - ``signoff run signoff/feldspar_bf.toml -D rev=final``

One source tree builds both. ``designs/final.json`` defines the macro
``FELDSPAR_FINAL`` for the RTL and the testbench, and the flow passes it to
synthesis. Each revision builds into ``build/base`` or ``build/final``.

Each revision also comes as ECO 1, which adds ``STATUS`` bit 2
``calibration_saturation`` (interface.rst) by a change on the released
layout: 10 cells in the base and 9 in the final, placed in free fill sites,
with no other cell moved and only the changed nets routed again. Outline,
pins, pin order and placement are those of the release, which the ECO's
sign-off holds with its frozen check. An ECO build differs from its release
only inside the block, so you can swap it in without touching anything
around it.

.. list-table::
   :header-rows: 1

   * - Build
     - Built by
     - Build folder
     - Sign-off configuration
   * - Base ECO 1
     - ``make views-eco1`` (``REV=base``)
     - ``build/base-eco1``
     - ``signoff run signoff/feldspar_bf_eco1.toml``
   * - Final ECO 1
     - ``make views-eco1 REV=final``
     - ``build/final-eco1``
     - ``signoff run signoff/feldspar_bf_eco1.toml -D rev=final``

The 163.84 MHz grade of each revision is a new layout of the same block for
a sample clock of 163.84 MHz. It drops into the same slot: the die, the
core, every pin and its order, and the SRAM places and orientations equal
those of the released layout of the same revision (``make check-dropin``
and the sign-off's frozen check), and its ports, registers and function
are those of ECO 1 (interface.rst). What you change at the top for it is
given under 163.84 MHz grade at the end of these notes.

.. list-table::
   :header-rows: 1

   * - Build
     - Built by
     - Build folder
     - Sign-off configuration
   * - Base, 163.84 MHz
     - ``make views REV=164-base``
     - ``build/164-base``
     - ``signoff run signoff/feldspar_bf_164.toml``
   * - Final, 163.84 MHz
     - ``make views REV=164-final``
     - ``build/164-final``
     - ``signoff run signoff/feldspar_bf_164.toml -D rev=final``

From release 2.1 the grade carries spare cells in its base layers, and each
grade revision also comes as ECO 2, a metal-only change on those spares that
adds ``STATUS`` bit 3 ``unfocused_frame`` (interface.rst). ECO 2 keeps every
cell of the grade layout in its place, fill included, and changes only
metal and via shapes inside the block, so its outline, pins, pin order,
timing budgets and supply straps are those of the grade. Spare cells and
metal-only changes gives what such a change needs from your chip.

.. list-table::
   :header-rows: 1

   * - Build
     - Built by
     - Build folder
     - Sign-off configuration
   * - Base, 163.84 MHz, ECO 2
     - ``make views-eco2 REV=164-base``
     - ``build/164-base-eco2``
     - ``signoff run signoff/feldspar_bf_eco2.toml``
   * - Final, 163.84 MHz, ECO 2
     - ``make views-eco2 REV=164-final``
     - ``build/164-final-eco2``
     - ``signoff run signoff/feldspar_bf_eco2.toml -D rev=final``

Outline
-------

The outline was fixed at RTL freeze (commit 01150ae) from the base netlist
and stands in ``flow/settings.tcl`` as fixed sizes for both revisions. The
figures come from the signed-off base layout (``runs/2026-12-20-signoff.rst``,
commit 9956b7e) and hold for the final (``runs/2026-12-20-final-first-route.rst``).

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
   * - SRAM keep-outs
     - 20 um on the macros' sides without pins, and the 20 um back gap
       inside the corner-turn block; the macros block Metal1 to Metal4 over
       their own area
   * - Routing layers
     - Metal2 to Metal5 for signals, TopMetal1 for the supply straps
   * - Layers that the block blocks
     - Metal1 to Metal5 and TopMetal1 over the whole outline; the abstract
       LEF obstructs them all, with a cut-out around each pin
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
     - Base 1.681 ns worst, 1.559 ns mean; final 1.804 ns worst, 1.727 ns
       mean
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``; 40 ns in scan shift
     - AHB-Lite slave and its half of the bridge
     - Base 0.757 ns worst; final 0.768 ns worst

The insertion delay is the worst rising arrival at a register or SRAM clock
pin, after the port, at the slow corner with the routed parasitics. Its limit
is 3.0 ns for each clock. ``make check-clock-latency`` measures it once
``make final`` has written the routed layout. The figures come from the
layouts of release 3.1, measured by the own checks of ``make signoff`` in a
clean clone of commit 3fc13b2 (``runs/2026-12-23-release-3.1.rst``). ECO 1
hangs its one new flop on an existing leaf of ``clk`` and changes no tree:
the base ECO measures 1.682 ns worst and 1.559 ns mean, the final ECO
1.806 ns and 1.727 ns.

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
output. The sign-off of each revision times every port against these
budgets, from the clock at the port registers, at the slow and fast corners
with 5% OCV, and both revisions meet them (``runs/``, sign-off records).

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
     - Asynchronous, at any time. Hold it low for at least one ``clk``
       period.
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
     - 3% of the supply (36 mV), shared with your grid
     - At the streaming power, worst rail (release 3.1 run): base and ECO 1
       base 0.158% (``VSS``, 1.90 mV), final and ECO 1 final 0.132%
       (``VDD``, 1.58 mV), grade base and ECO 2 base 0.181% (``VDD``,
       2.17 mV), grade final and ECO 2 final 0.167% (``VDD``, 2.00 mV)

The specification allows 3% of static drop per rail for the chip as a whole,
and in a hierarchy the drops of the levels add. The block's own share is its
drop from the TopMetal1 feed points down to the cells: at most 0.19% in any
layout while samples stream. Your grid, from the supply pads down to those
feed points, can therefore take up to about 2.7% per rail.

Budget the block's supply for the states in the table below, all at the
typical corner (1.2 V, 25 C). Streaming is the steady state of the
sustained workload, one sample and one beam every ``clk`` cycle, and it is
the figure to size your straps and supply for. Configuration is the host
writing the calibration table, the zones and the other registers back to
back, at 5 to 8 wait states an access (5 to 7 in the 163.84 MHz grade). In
both idle states both clocks run, no sample is offered and the host is
quiet; setting ``CTRL.enable`` changes nothing until a sample arrives. The
block stops no clock of its own, so its idle power is that of its
free-running clock network and registers. Stop ``clk`` and ``hclk`` at the
top where you need less.

.. list-table::
   :header-rows: 1

   * - Layout
     - Streaming
     - Configuration
     - Idle, ``CTRL.enable`` clear
     - Idle, enabled, no frame
   * - Base (7.1806 ns)
     - 84.4 mW
     - 11.8 mW
     - 10.7 mW
     - 10.7 mW
   * - ECO 1 base (7.1806 ns)
     - 84.4 mW
     - 11.8 mW *
     - 10.8 mW *
     - 10.8 mW *
   * - Final, ECO 1 final (7.1806 ns)
     - 87.9 mW
     - 12.0 mW *
     - 10.9 mW *
     - 10.9 mW *
   * - Grade base, ECO 2 base (6.1035 ns)
     - 104.0 mW
     - 15.8 mW *
     - 14.5 mW *
     - 14.5 mW *
   * - Grade final, ECO 2 final (6.1035 ns)
     - 108.4 mW
     - 15.9 mW *
     - 14.6 mW *
     - 14.6 mW *

The streaming figures are sign-off's for the layouts of release 3.1, in
the window from the first beam of the first frame to the last sample of
the last frame of the locked bench's workload run
(``runs/2026-12-23-release-3.1.rst``). The other states come from ``make
power-states``, which uses the same analysis and extraction and reads
within 0.5% of sign-off while streaming. On the 3.1 base it gave 11.76 mW
(configuration) and 10.66 mW (both idle states). The figures marked *
were measured on the layouts of release 2.3, before the layouts of 3.1,
and were not measured again (``runs/2026-12-22-power-window.rst``); on the
base the new layout draws 0.08 to 0.13 mW less in these states than the
2.3 layout did. Activity is zero-delay, so glitch power is not included;
add your usual margin for it and for the slow and fast corners, which were
not measured. The analysis also weighs the SRAMs' pins as if they were
independent, which puts their streaming power low: counted edge by edge
(``make sram-energy``, on the 2.3 layouts), the SRAMs draw 1.4 mW more in
the 139.264 MHz layouts and 1.7 mW more in the grade, so budget 85.8,
89.3, 105.7 and 110.1 mW while streaming.

The block has no metal fill, and the kit's density rules were not run on
it. Insert metal and active fill over the whole chip, the block's outline
included, and run the density rules at the top. The block's sign-off ran the
kit's DRC deck with its extra rules but without the density checks.

Views
-----

``make views REV=base`` and ``make views REV=final`` write each revision's
views into ``build/base/views`` or ``build/final/views`` from committed files,
and ``make views-eco1 REV=...`` writes an ECO build's into
``build/REV-eco1/views``, with the same names.
Each corner's timing model and each mode's constraints come from a session of
their own, so that no corner lends its delays to another.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/REV/views``
     - Made at
   * - GDS, with the SRAM layouts merged
     - ``feldspar_bf.gds``
     - The routed layout
   * - Abstract LEF: signal pins, the ``VDD`` and ``VSS`` straps as pins on
       TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1
     - ``feldspar_bf.lef``
     - The routed layout
   * - Liberty timing models, ports against the clock at the registers
     - ``feldspar_bf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C, each with
       its own parasitics, functional mode
   * - Routed netlist, without and with supply connections
     - ``feldspar_bf.v``, ``feldspar_bf_pg.v``
     - The routed layout
   * - SPEF
     - ``feldspar_bf_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - The kit's nominal extraction rules; the slow and fast files scale
       its capacitance by 1.12 and 0.88 and keep its resistance
   * - SDC, resolved on the routed netlist
     - ``feldspar_bf_func.sdc``, ``feldspar_bf_shift.sdc``
     - Functional and scan shift modes

``make check-views`` reads the views as a chip top would, at each corner: it
links a small top netlist against the block's LEF and Liberty, reads each
mode's SDC on the routed netlist with no unmatched object, compares every LEF
pin with the routed DEF, and compares the models' setup, hold and
clock-to-output figures of 25 ports with the block's own timing
(``runs/2026-12-20-views.rst``). The models carry no OCV derate in their
delay arcs, so derate the block instance by 0.95 and 1.05 as the block's
sign-off does. The models time each input of a gate alone, as the sign-off
timer does, and agree with the block's timing within 4.7 ps at every corner
in both revisions (``runs/2026-12-21-liberty-joint-inputs.rst``). ``make
check-views-eco1`` runs the same check on an ECO build.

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
flow's stitching report (``build/REV/scan_chains.tsv``) of each revision's
layout, and for an ECO build from the ECO's own report
(``build/REV-eco1/scan_chains.tsv``). ECO 1's flag flop joins a ``clk``
chain: in the base, chain 0 takes it and hands its last flop to the head of
chain 2, which grows to 971; in the final, chain 1 takes it and hands its
last flop to chain 4, which grows to 997. The lengths below are those of
the 3.1 release build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - Flops, final
     - Flops, base ECO 1
     - Flops, final ECO 1
   * - 0, 1
     - ``clk``
     - 971 each
     - 997 each
     - 971 each
     - 997 each
   * - 2
     - ``clk``
     - 970
     - 997
     - 971
     - 997
   * - 3
     - ``clk``
     - 970
     - 997
     - 970
     - 997
   * - 4
     - ``clk``
     - 970
     - 996
     - 970
     - 997
   * - 5, 6
     - ``clk``
     - 970 each
     - 996 each
     - 970 each
     - 996 each
   * - 7
     - ``hclk``
     - 103
     - 103
     - 103
     - 103

``make check-scan`` flushes a pattern through every chain of the netlist in
simulation and checks each ``scan_out[k]`` after exactly its chain's length
(tests/README.rst).

163.84 MHz grade
----------------

The grade's layouts use the released outline, pins, pin order, SRAM slots,
power grid and clock ports, so the floorplan of your chip does not change.
You change the clock, the budgets and the views.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.x builds
     - 163.84 MHz grade
   * - ``clk`` period
     - 7.1806 ns
     - 6.1035 ns; ``hclk`` stays 20 ns and scan shift 40 ns
   * - Sample port budget, input and output, max
     - 4.67 ns
     - 3.967 ns
   * - Beam port budget, input and output, max
     - 2.87 ns
     - 2.441 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``,
       ``rst_n`` in ``func``
     - 3.59 ns
     - 3.05 ns (half of the period)
   * - ``rst_n`` to the synchronizer, and each crossing between ``clk``
       and ``hclk``
     - at most 7.18 ns
     - at most 6.10 ns
   * - AHB-Lite ports
     - 10.0 ns
     - 10.0 ns
   * - ``clk`` insertion delay, slow corner (limit 3.0 ns)
     - base 1.681 ns worst, final 1.804 ns
     - base 1.870 ns worst, 1.690 ns mean; final 1.753 ns worst, 1.570 ns mean
   * - ``hclk`` insertion delay, slow corner
     - base 0.757 ns, final 0.768 ns
     - base 0.787 ns; final 0.724 ns
   * - Streaming power, typical corner (section Power)
     - 84.4 mW (base), 87.9 mW (final)
     - 104.0 mW (base), 108.4 mW (final)
   * - Block's own static drop at streaming power, worst rail
     - 0.158% (base), 0.132% (final)
     - 0.181% (base), 0.167% (final)

The constraints of the grade are ``constraints/func_164.sdc`` and
``constraints/shift_164.sdc``, and the views of ``make views REV=164-base``
or ``REV=164-final`` carry them resolved on the routed netlist. The timing
models were written from the routed grade with those constraints, so time
your top with ``clk`` at 6.1035 ns against them. The insertion figures are
from ``make check-clock-latency`` on the signed-off layouts. The SRAM clock
pins inside the block are fed earlier than the registers (the earliest at
1.257 ns in the base), which does not concern your tree, since the port
budgets count from the registers' mean arrival. Size your TopMetal2 straps
for the grade's streaming power of 104 to 108.5 mW (section Power).

``make check-views`` reads the grade's views back as for the 1.x builds.
On the build of release 3.1 the views of the grade base, the grade final
and the ECO 2 base agree with the block's timing within the check's limit
at every corner; the largest differences are on ``haddr[2]`` setup: 7.7 ps
(grade base and ECO 2 base, typical) and 10.4 ps (grade final, slow, within
the limit's 2%). The 1.x builds' largest is 4.6 ps. The model writer
times each input's setup with the other inputs at their slew limit, where the block's timing
gives them no slew, and the ``haddr`` inputs share gates on their way to
the slave's clock gate. The model is therefore the more pessimistic on the
``haddr`` ports (by up to 14 ps on the 2.x grade builds), which have
8.8 ns of slack. On the 2.x grade, giving every data input a slew of 0.1 ns
(the check's own point) before the model was written left the written
typical model byte for byte the same, so the
model writer does not take the inputs' slew from the constraints, and the
views are written without it.

Spare cells and metal-only changes
----------------------------------

The grade's layouts hold 96 islands of spare cells, 15 cells each (a scan
flop with reset, two each of NAND2, NOR2 and inverter, one each of A21OI,
O21AI, XOR2, MUX2 and BUF4, and three tie cells), spread over every
standard-cell region, the corridors and middle gap of the SRAM column
included (doc/plan.rst, Spare cells). Their table stands in
``build/REV/spares.tsv``. The spare flops are clocked, reset and in the
scan chains from the start: 87 on ``clk`` and 9 on ``hclk`` in the strip
below the AHB pins. They lengthen the ``clk`` chains to 1,022 or 1,023
(base) and 1,048 or 1,049 (final) flops and the ``hclk`` chain to 112 (3.1
release build). Your test
program must use these lengths (Test above, and ``build/REV/scan_chains.tsv``).

A metal-only change of the block needs the following from your chip.

* The block's metal and via masks change, and none below them. Every mask
  of the chip's own layers that covers the block's area must be free to
  change too, which holds for Metal1 to Metal5 and their vias inside the
  outline, since the block uses them alone there. TopMetal1 carries the
  block's supply straps, which a change never touches.
* Your metal fill over the block must be made again after a change, since
  the block itself has none (Open items).
* The block's ports, pins, pin order and outline do not change, so nothing
  is rerouted at the top. The timing views do change: time your top with
  the ECO build's views, which differ from the grade's only on the paths
  that the change adds.
* The scan chains do not change, because a change uses flops that are
  already in them.

A metal-only change cannot add a cell, move one or resize one, so a change
that needs more gates than the spares near it, a new clock or reset, or a
stronger driver on a tapped net, takes new base layers. ECO 2 uses 10
spares in the base and 12 in the final, in three islands of each revision
(3.1 release build).

Reach of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change taps nets of the layout and runs a stub from each tap
to a spare island. The driver of a tapped net cannot be resized, so the
stub's load limits how far the island may lie from the tap. On a drive-1
driver at the slow corner each um of stub costs up to 1.6 ps. The reach
below is the 5th-percentile setup slack of the drive-1 nets in each region
of the 2.1 routed layouts, less 0.1 ns, at that cost. It was measured with
``make spares-budget REV=164-base`` and ``REV=164-final`` on the release
build of commit 4efe975 (``runs/2026-12-21-spares-slack.rst``). Plan your
change with the reach of the grade, the shorter of the two revisions. Every
placed standard cell lies within the largest distance given below of its
nearest ``clk`` island (``runs/2026-12-21-spares.rst``). Behind a NOR2,
AOI21 or OAI21 of drive 1 a stub costs about 2.7 ps per um, so a tap on
such a net further than the last column's distance takes a buffered copy
of the net or its register output.
The ECO stage times every tap with its stub before routing and stops if one
keeps less than 0.05 ns of slack.

.. list-table::
   :header-rows: 1

   * - Region
     - Reach, base / final (um)
     - Reach of the grade (um)
     - Largest distance to a ``clk`` island (um)
     - Reach behind a stacked drive-1 gate (um)
   * - West
     - 270 / 186
     - 186
     - 173
     - 110
   * - SRAM column
     - 277 / 179
     - 179
     - 117
     - 106
   * - East
     - 288 / 188
     - 188
     - 177
     - 111

Low-power spin
--------------

The low-power spin (``feldspar_bf_lp``, revisions base and final) drops
into the slot of the 139.264 MHz layout of the same revision: the same
outline, pins, pin order, SRAM places and orientations, supply straps,
clocks, modes and port budgets, with the function of ECO 1 (``STATUS``
bit 2 included). Its constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, as for 1.x, and its views come from ``make views
REV=lp-base`` and ``REV=lp-final``.

What differs for you is power and the clock inside the block. The block
stops the clock of its datapath by itself while no frame is open, the
pipeline has drained, no beam waits and the host does not access the
calibration table (doc/plan.rst, Idle clock stop). Nothing of it shows at
the ports: the first beam still follows its first sample after 1,126 cycles,
a frame still takes 1,024 cycles, and every register reads as in ECO 1. You
keep ``clk`` and ``hclk`` running; the block needs no wake-up signal and
no wait after a stop.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.x (ECO 1) base, final
     - Spin base, final
   * - Clock insertion, worst at a register or SRAM (slow)
     - 1.682, 1.806 ns
     - 2.649, 2.713 ns
   * - Static drop at the streaming power, worst rail
     - 0.158%, 0.132%
     - 0.133%, 0.127%

Budget the spin's supply for these states, at the typical corner (1.2 V,
25 C). Streaming is sign-off's ``power_mw`` in the window of the locked
workload, which for the spin already counts the SRAMs' clock edges as they
occur (``[power] macro_mw``, 0.742 mW for each SRAM on top of the analysis's
weighting). Configuration and idle come from ``make power-states`` with
sign-off's extraction, and ``make check-idle-power`` holds each idle state
to 3.0 mW.

.. list-table::
   :header-rows: 1

   * - State
     - Spin base
     - Spin final
     - 1.x (ECO 1) base, final
   * - Streaming
     - 81.4 mW
     - 85.4 mW
     - 85.8, 89.4 mW with the SRAMs counted
   * - Configuration
     - 3.2 mW
     - 3.2 mW
     - 11.8, 12.0 mW
   * - Idle, ``CTRL.enable`` clear
     - 1.33 mW
     - 1.29 mW
     - 10.8, 10.9 mW
   * - Idle, ``CTRL.enable`` clear, a sample held at the port
     - 1.33 mW
     - 1.29 mW
     - not measured
   * - Idle, enabled, no frame
     - 1.33 mW
     - 1.29 mW
     - 10.8, 10.9 mW

The spin's spare islands sit where the grade's do, and each group's flops
take their clock through a gate that a reset flop with a tied-low input
holds shut (``spare_gate_REGION_CLOCK``). A metal-only change that uses a spare flop
moves that gate's ``GATE`` pin to the tie-high cell beside it, which starts
every spare flop of the group, and must time the gated tree it opens.
Outside the bus zone the gates hang on the datapath's stopped clock.

The streaming power, drop and clock insertion come from the release 3.1
sign-off runs on a clean build of 892010a
(``runs/2026-12-23-release-3.1.rst``), the spin's configuration and idle
figures from ``make check-idle-power`` on the same build, and the 1.x
column's configuration
and idle figures from the 2.3 layouts (section Power). Every SRAM clock pin
of the spin leads the registers' mean arrival by 0.021 to 0.311 ns (base)
and 0.130 to 0.324 ns (final) at the slow corner, inside the plan's 0 to
0.4 ns; this is inside the block and does not concern your tree. Your grid's
share of the drop is as for 1.x.

Open items
----------

Release 3.1 holds ten layouts: both revisions of 1.0, their ECO 1 builds,
both grade revisions, their ECO 2 builds and both revisions of the
low-power spin (doc/release.rst, which gives their sign-off state).
These items remain open:

* The final's chain noise at full precision misses the plan's 6 dB budget
  by 0.07 dB (doc/plan.rst). It changes nothing at the ports.
* The block has no metal fill, and the density rules were not run on it.
  The kit's antenna deck in its stricter form, which counts a diode only
  on the layers through which it already reaches the gate, found nothing on
  the eight GDS files of releases 1.1 and 2.1
  (``runs/2026-12-20-strict-antenna.rst``, ``runs/2026-12-21-grade-signoff.rst``,
  ``runs/2026-12-21-release-2.1.rst``). It was not run on the GDS files of
  release 3.1, whose sign-off antenna check passes.
* The SPEF views come from the kit's nominal extraction rules, with the
  capacitance scaled for the slow and fast corners and the resistance left
  as it is.
