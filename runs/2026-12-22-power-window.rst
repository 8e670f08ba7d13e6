Streaming power in the workload's steady state
==============================================

Until release 2.2 every power figure was sign-off's ``power_mw`` averaged
over the whole ``workload`` run. In that run the host first writes the 1,024
calibration words, the 32 zones and the other registers with
``CTRL.enable`` clear (178.25 us of the run's 262.56 us at 7.1806 ns,
154.01 us of 225.73 us at 6.1035 ns), and samples flow only in the last
third. The figure was therefore neither the streaming power nor the idle
power, and the static IR drop was judged at that average. No layout changes
here: the routed DEFs are those of releases 1.1 and 2.1.

Window
------

Every configuration's power check, and so its IR check, is now limited with
``power.from_ns`` and ``power.to_ns`` to the steady state of the run: from
the ``clk`` edge that takes the first beam of the first frame to the one
that takes the last sample of the last frame. Every unit works in that span.
``tests/power/window_probe.sv``, bound beside the block in the locked bench,
watches the ports, and ``scripts/power_window.py`` runs each configuration's
workload run with it (commit 47692bf).

.. list-table::
   :header-rows: 1

   * - Period
     - Window
     - clk cycles
     - Samples and beams
     - Frames opened, closed
     - Share of the run
   * - 7.1806 ns (base, final, ECO 1)
     - 186,346.130 to 251,777.470 ns
     - 9,113
     - 9,114 each
     - 8 and 8 of 10
     - 24.9%
   * - 6.1035 ns (grade, ECO 2)
     - 160,935.012 to 216,524.140 ns
     - 9,107
     - 9,108 each
     - 8 and 8 of 10
     - 24.6%

Both revisions and their ECOs give the same pair at each period, since the
bench is deterministic and the latency does not depend on the revision.
Sign-off annotated 100% of the pins from the windowed activity in every
layout (187,418 pins in the base, 203,933 in the ECO 2 final). Its notes
read::

    note: activity is counted from 186346 to 251777 ns of the run's 262562
    note: activity is counted from 160935 to 216524 ns of the run's 225729

``make check-power-window`` compares every configuration's pair with the
run of the current sources (8 of 8 equal, 16 s). ``make
check-power-window-bad`` gives the grade's configuration a ``to_ns`` one
period late, which the check refuses::

    power-window: FAIL: feldspar_bf_164-base: power.to_ns = 216530.244 but the run gives 216524.140
    check-power-window-bad: PASS, the late window was refused

Figures before and after
------------------------

Sign-off with the window, ``signoff run CONFIG -D rev=REV --only power,ir
--out build/win/NAME --record -j 3`` for each layout at 47692bf: power and
IR PASS in all eight. Before: release 2.2's whole-run figures.

.. list-table::
   :header-rows: 1

   * - Layout
     - Whole run (2.2)
     - Streaming (window)
     - Drop, whole run
     - Drop, window (VDD, VSS)
   * - Base
     - 33.03 mW
     - 84.40 mW
     - 0.11%
     - 0.160% (1.92 mV), 0.129% (1.54 mV)
   * - Final
     - 34.07 mW
     - 87.51 mW
     - 0.09%
     - 0.111% (1.33 mV), 0.214% (2.57 mV)
   * - ECO 1 base
     - 33.04 mW
     - 84.41 mW
     - 0.11%
     - 0.160% (1.92 mV), 0.129% (1.54 mV)
   * - ECO 1 final
     - 34.09 mW
     - 87.53 mW
     - 0.09%
     - 0.111% (1.33 mV), 0.214% (2.57 mV)
   * - Grade base
     - 41.29 mW
     - 104.08 mW
     - 0.10%
     - 0.157% (1.88 mV), 0.140% (1.68 mV)
   * - Grade final
     - 42.59 mW
     - 108.21 mW
     - 0.12%
     - 0.170% (2.04 mV), 0.146% (1.75 mV)
   * - ECO 2 base
     - 41.30 mW
     - 104.08 mW
     - 0.10%
     - 0.157% (1.88 mV), 0.140% (1.68 mV)
   * - ECO 2 final
     - 42.59 mW
     - 108.21 mW
     - 0.12%
     - 0.170% (2.04 mV), 0.146% (1.75 mV)

The ECO 1 final's run, for example::

    PASS  power        4 of 4 items passed, 184 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 186346 to 251777 ns of the run's 262562
    PASS  ir           2 of 2 items passed, 330 s
    figures: power_mw=87.53
    SIGNOFF PARTIAL feldspar_bf_eco1-final (not signed off): 2 passed; ...

These are ``--only`` runs, so they sign nothing off; release 2.3's whole
run does. The streaming power is 2.5 to 2.6 times the old figure. The drop stays far
inside the 3% limit. The final's worst ``VSS`` spot is a clock leaf buffer
of the row transform (``clkbuf_leaf_8__00433_``).

Power by state
--------------

``scripts/power_states.py`` (commit 25c1f54, ``make power-states
POWER_SIGNOFF=`` the release 2.3 run's sign-off folders) measures the other
states with sign-off's tool (OpenROAD's power analysis), the typical corner
and Liberty, drivers and loads only and no clock, sign-off's own typical
extraction of each layout, and activity from zero-delay runs of the routed
netlist. A window's activity is the difference of two
traced runs stopped at its edges. ``config`` is the locked bench's
workload run from the release of both resets to the write that sets
``CTRL.enable``. ``off`` and ``on`` come from ``tests/power/idle_tb.sv``,
4,000 ``clk`` cycles each with no host access and no sample, before and
after one write that sets ``CTRL.enable``. ``stream`` repeats sign-off's
window and shows how far the script agrees with it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Configuration
     - Idle, enable clear
     - Idle, enabled
     - Streaming (script)
     - Streaming (sign-off)
   * - Base
     - 11.84 mW
     - 10.79 mW
     - 10.79 mW
     - 84.11 mW
     - 84.40 mW
   * - Final
     - 12.00 mW
     - 10.89 mW
     - 10.89 mW
     - 87.11 mW
     - 87.51 mW
   * - ECO 1 base
     - 11.85 mW
     - 10.80 mW
     - 10.80 mW
     - 84.12 mW
     - 84.41 mW
   * - ECO 1 final
     - 12.01 mW
     - 10.90 mW
     - 10.90 mW
     - 87.13 mW
     - 87.53 mW
   * - Grade base
     - 15.78 mW
     - 14.52 mW
     - 14.52 mW
     - 103.81 mW
     - 104.08 mW
   * - Grade final
     - 15.89 mW
     - 14.60 mW
     - 14.60 mW
     - 107.88 mW
     - 108.21 mW
   * - ECO 2 base
     - 15.78 mW
     - 14.52 mW
     - 14.52 mW
     - 103.82 mW
     - 104.08 mW
   * - ECO 2 final
     - 15.89 mW
     - 14.60 mW
     - 14.60 mW
     - 107.88 mW
     - 108.21 mW

The script reads 0.25% to 0.46% below sign-off in the window, mostly
because it leaves the SRAMs' data outputs and the registers they load
without activity (below). The two idle
states are equal to within 1 uW: setting ``CTRL.enable`` opens no clock gate
and toggles nothing until a sample arrives. Idle power is the free-running
clock: in the base's ``off`` state 4.83 mW in the clock network, 5.22 mW
of register internal power and 0.73 mW in the SRAMs (their clock pins and
the read energy of an idle edge), with no logic switching.

The three phases account for the old figure. In the base, the
configuration's 11.84 mW over 178.0 us and the window's 84.40 mW over
65.4 us give 2,108 and 5,522 nJ of the run's 8,672 nJ (33.03 mW over
262.56 us). The remaining 1,042 nJ fall in the 19.1 us of reset, filling
and draining around the two.

Breakdown of the streaming power
--------------------------------

``scripts/power_breakdown.py`` splits sign-off's windowed
per-instance power (``power/instances.tsv``) by group and by unit, so the
tables add up to sign-off's figure. The group of each instance comes from
the script's own trace of the clock network (buffers, inverters and clock
gates reached from ``clk`` and ``hclk``). Flops count their internal power
as register internal and their output nets as combinational. The flat
synthesis leaves most gates without a unit in their names, so each such
cell takes the unit of the cells it drives, and a clock buffer takes a unit
only when every register below it belongs to that unit.

.. list-table:: By group, mW (share)
   :header-rows: 1

   * - Group
     - ECO 1 base
     - ECO 1 final
     - Grade base
     - Grade final
   * - Clock network with its gates
     - 13.09 (15.5%)
     - 13.51 (15.4%)
     - 16.85 (16.2%)
     - 17.29 (16.0%)
   * - Register internal
     - 33.14 (39.3%)
     - 34.37 (39.3%)
     - 42.48 (40.8%)
     - 43.88 (40.6%)
   * - Combinational, register outputs included
     - 25.65 (30.4%)
     - 27.12 (31.0%)
     - 30.06 (28.9%)
     - 32.34 (29.9%)
   * - SRAMs
     - 12.51 (14.8%)
     - 12.52 (14.3%)
     - 14.68 (14.1%)
     - 14.68 (13.6%)
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 84.41
     - 87.53
     - 104.08
     - 108.21

.. list-table:: By unit, mW (clock network, register internal, combinational, SRAMs)
   :header-rows: 1

   * - Unit
     - ECO 1 base
     - ECO 1 final
     - Grade base
     - Grade final
   * - Calibration input stage
     - 11.73 (1.57, 4.25, 2.11, 3.80)
     - 15.36 (2.06, 5.47, 4.02, 3.80)
     - 14.11 (1.84, 5.33, 2.48, 4.45)
     - 18.45 (2.29, 6.81, 4.90, 4.45)
   * - Phase generator
     - 6.26 (1.21, 2.59, 2.46)
     - 6.18 (1.12, 2.60, 2.46)
     - 6.91 (1.37, 3.24, 2.30)
     - 6.91 (1.43, 3.22, 2.25)
   * - Premultiplier
     - 6.83 (0.57, 2.31, 3.95)
     - 6.77 (0.43, 2.30, 4.04)
     - 8.98 (0.70, 3.38, 4.91)
     - 8.84 (0.59, 3.37, 4.87)
   * - Row transform
     - 20.85 (3.09, 10.33, 7.43)
     - 20.72 (3.16, 10.36, 7.19)
     - 26.00 (3.93, 12.99, 9.08)
     - 25.92 (3.86, 12.96, 9.10)
   * - Column transform
     - 21.72 (3.26, 10.69, 7.76)
     - 21.46 (3.25, 10.66, 7.54)
     - 26.35 (3.85, 13.34, 9.16)
     - 26.15 (3.81, 13.31, 9.03)
   * - Corner turn
     - 12.16 (0.44, 1.32, 1.69, 8.72)
     - 12.03 (0.40, 1.33, 1.58, 8.72)
     - 14.22 (0.54, 1.61, 1.83, 10.23)
     - 14.19 (0.46, 1.62, 1.89, 10.23)
   * - Output stage
     - 1.52 (0.28, 1.02, 0.21)
     - 1.52 (0.28, 1.03, 0.21)
     - 1.76 (0.31, 1.20, 0.25)
     - 1.74 (0.29, 1.20, 0.25)
   * - AHB-Lite registers
     - 1.10 (0.44, 0.61, 0.04)
     - 1.05 (0.38, 0.61, 0.05)
     - 1.07 (0.33, 0.69, 0.05)
     - 1.03 (0.31, 0.68, 0.04)
   * - Spare cells
     - none
     - none
     - 0.70 (register internal)
     - 0.70 (register internal)
   * - Clock tree at the top, shared
     - 2.23
     - 2.42
     - 3.97
     - 4.25

The reset synchronizer draws 0.01 to 0.02 mW. In the grade, the 96 spare
flops are clocked from the start, so they draw 0.70 mW of register internal
power, and the clock buffers that feed them count as shared.

Where the register power goes. Of the ECO 1 final's 34.37 mW of register
internal power, 27.67 mW is drawn by 6,177 flops behind clock gates (900 of
them the AHB-Lite registers', 0.01 mW) and 6.70 mW by 900 flops on
free-running trees (premultiplier 265 flops and 2.30 mW, output stage 136
and 1.03 mW, AHB-Lite registers 129 and 0.60 mW).
The gates pass the clock on 46% of the edges in the row transform and 41%
in the column transform, weighted by their registers: the delay-line slots
take 1/16 to 1/2 of the edges (stage a: 16 slots of 34 flops, each 6.2% of
edges), while the output and twiddle stages' registers take every edge
when samples stream. The corner turn's gates pass 16.7%, the calibration
stage's 61%, the phase generator's 67%. The AHB-Lite registers' 36 gates
stay shut while streaming.

SRAMs. Each calibration SRAM is accessed on 25.0% of the edges and each
corner-turn SRAM on 24.9 to 25.1%. The other edges draw the energy of
``A_REN`` high (0.3024 pJ, the kit's typical Liberty) or of ``A_WEN`` high
(0.5036 pJ): 0.46 mW in the ECO 1 layouts and 0.55 mW in the grade, with
``A_MEN`` taken as independent of ``A_WEN``. The corner-turn SRAMs hold
``A_WEN`` high for 45% and 55% of the time.

SRAMs counted edge by edge. The analysis weighs each SRAM clock state by
the product of the pins' shares, as if ``A_MEN``, ``A_WEN`` and ``A_REN``
were independent, although the wrapper drives ``A_REN`` with the inverse of
``A_WEN``. ``make sram-energy`` (``scripts/sram_energy.py``, commit
b1c646d) counts each SRAM's rising edges by pin state in the RTL run's
window, with ``tests/power/sram_probe.sv`` bound into every wrapper, and
takes the kit's typical energy of each state::

    sram-energy: feldspar_bf_eco1-final stream: all twelve 12.367 mW counted, 10.938 mW independent; with the change 11.904 mW counted (-0.463), 3.002 mW independent (-7.935)
    sram-energy: feldspar_bf_164-final stream: all twelve 14.547 mW counted, 12.865 mW independent; with the change 14.002 mW counted (-0.545), 3.532 mW independent (-9.334)

.. list-table:: SRAM clock edges, mW
   :header-rows: 1

   * - State
     - 1.x counted
     - 1.x weighted
     - Grade counted
     - Grade weighted
     - Saving of ``A_REN`` and ``A_WEN`` on an access, counted (1.x, grade)
   * - Streaming (window)
     - 12.37
     - 10.94
     - 14.55
     - 12.87
     - 0.46, 0.55
   * - Configuration
     - 0.92
     - 0.88
     - 1.08
     - 1.03
     - 0.73, 0.86
   * - Idle, enable clear
     - 0.73
     - 0.73
     - 0.86
     - 0.86
     - 0.73, 0.86

Sign-off's SRAM figure is therefore about 1.43 mW (1.x) and 1.68 mW
(grade) low while streaming; the data and address pins' own power, which
the count leaves out, is about 1.6 mW of sign-off's 12.52 mW. In the
window each corner-turn SRAM is read on 11 to 14% and written on 11 to 14%
of the edges. In the idle states the empty corner turn holds ``A_WEN`` high
on its eight SRAMs. ``make check-sram-energy-bad`` gives the count a
Liberty whose idle read state names another pin, which it refuses.

Cells added in layout. The ECO 1 final has 5,946 repair buffers (3.42 mW),
775 fanout buffers (0.83 mW), 530 hold buffers (0.27 mW) and 145 slew and
74 capacitance buffers (0.27 mW), 4.79 mW in all; the grade final 6,224
(4.24 mW), 575 (0.62 mW), 717 (0.40 mW) and 137 slew buffers (0.40 mW),
5.66 mW in all. The corner turn's read
merge is cheap in power: the 256 bank output flops' nets switch 0.05 mW in
the ECO 1 final and 0.12 mW in the grade final.

.. image:: feldspar_bf_eco1_final_power.png
   :width: 354px
   :alt: Streaming power density of the ECO 1 final

Streaming power density of the ECO 1 final in 16 um bins, from black
through red and yellow to white (densest bin 0.115 mW), with the SRAMs
outlined in blue (``scripts/power_map.py``). The transforms east and west
of the SRAM column are the densest.

What the activity rests on
--------------------------

* Activity comes from zero-delay runs of the routed netlist, so glitch
  power is left out, as sign-off notes.
* OpenROAD's power analysis weighs a Liberty ``when`` condition by each
  pin's share of time high, taken as independent of the others. The
  SRAMs' read and write energy is therefore an estimate where ``A_MEN``,
  ``A_WEN`` and ``A_REN`` move together.
* The project's script leaves 0.4% to 0.7% of the pins unannotated: the
  SRAMs' data outputs and the register inputs they drive, which the
  analysis does not take from a net's activity. Its threshold is 99%.
  ``make check-power-states-bad`` leaves every second net out of the
  activity, which the script refuses (97,900 of 194,258 pins unannotated).
* The script takes sign-off's own typical extraction of each layout. With
  the flow's nominal extraction, which has 3.7% more wire capacitance in
  the base (362.7 against 349.9 pF), it read 0.05% to 0.25% above sign-off
  in the window (commit ae9fef1).
* The idle bench writes no configuration, so the calibration table and the
  zones hold their reset or unknown contents; no idle cycle reads them.
* No workload other than the locked bench's was measured in the window,
  and no corner other than the typical one.

Clock buffer trial on the base
------------------------------

The recovery plan's clock candidate was first trialled on both finals
(doc/plan.rst, What each product can reach). One run on the 1.x base
followed, in a scratch worktree of commit f17b264 with a copy of the
released base build: ``flow/settings.tcl`` with ``cts_buffers
{sg13g2_buf_4 sg13g2_buf_8}`` and ``cts_root_buffer sg13g2_buf_8``, then
``make cts REV=base THREADS=4``. The stages before the clock tree reran and
wrote a placement identical to the released one. Both clock tree databases
were measured in the window with placement parasitics (``power_states.py
--states stream --def build/base/cts.def``):

.. list-table::
   :header-rows: 1

   * - Build
     - Power
     - Clock network
     - Register internal
     - Combinational
     - Setup, hold at the clock tree stage (slow)
     - SRAM clock pins against the registers' mean (slow)
   * - Released base
     - 85.65 mW
     - 13.96 mW
     - 32.92 mW
     - 26.29 mW
     - +0.618, +0.162 ns
     - -0.267 to +0.020 ns
   * - ``buf_4`` and ``buf_8``, root ``buf_8``
     - 81.34 mW (-4.30)
     - 10.11 mW
     - 32.77 mW
     - 25.99 mW
     - +0.470, +0.131 ns
     - -0.327 to +0.199 ns

Hold at the fast corner stays at +0.101 ns. The saving is larger than the
final's (-2.99 and -3.69 mW) by more than the layout noise, and one SRAM
clock pin now lags the registers by 0.199 ns where the flow wants a lead.
Nothing was routed or signed off, and the trial lands nowhere.
