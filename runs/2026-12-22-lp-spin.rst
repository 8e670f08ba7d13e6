Low-power spin: trials, layouts and sign-off
============================================

The low-power spin (level ``feldspar_bf_lp``) is the 139.264 MHz product
with the SRAM strobes on an access only, the ``buf_4``/``buf_8`` clock
tree, the register file's clock gates, the idle clock stop and gated spare
islands (doc/plan.rst, Low-power spin of the 139.264 MHz product). This
record gives the trials that came before its layouts, the faults that its
first layouts showed, and the figures of its sign-off runs.

Trials
------

Clock buffers at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock buffer trial t5 (``cts_buffers {sg13g2_buf_4 sg13g2_buf_8}``,
``cts_root_buffer sg13g2_buf_8``) ran again on the 1.x base and a third
time on the 1.x final and the grade final, each in a scratch worktree of
a6e423f against the released build under the same disturbance, measured in
the window with placement parasitics (``scripts/power_states.py --states
stream --def build/REV/cts.def``). A gate move of 2.4 um changed nothing,
because the tree builder places the gates itself, so the base's rerun moved
every clock gate to the centroid of its loads before the tree (the plan's
t3), and the finals' third runs set the buffer distance to 590 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Released
     - t5
     - Saving
     - Setup, hold at the stage (slow)
   * - 1.x base, gates at their centroids
     - 85.519 mW
     - 81.568 mW
     - -3.951 mW
     - +0.511, +0.165 ns
   * - 1.x final, distance 590 um
     - 88.950 mW
     - 85.646 mW
     - -3.304 mW
     - +0.757, +0.184 ns
   * - Grade final, distance 590 um
     - 109.575 mW
     - 105.210 mW
     - -4.365 mW
     - +0.160, +0.228 ns

With the earlier runs the saving is -4.13 +/- 0.18 mW on the base (two
runs), -3.33 +/- 0.35 mW on the 1.x final and -4.52 +/- 0.48 mW on the
grade final (three runs each). A third base run at 590 um gave -3.81 mW,
which makes -4.02 +/- 0.24 mW. The locked bounds (68.2 and 72.3 mW) take
-4.30 and -3.30 mW with a half range of 0.35 mW, so the base's bound is
0.1 to 0.3 mW looser than these means would give. The SRAM clock pins lag
the registers' mean by up to 0.054 to 0.199 ns in the t5 base runs, and the
released tree does so in one run of three, so the lag is the hook-up's
noise. The tree's own skew rises from 91 to 112 ps to 152 to 169 ps with
the smaller buffers.

Candidates after routing
~~~~~~~~~~~~~~~~~~~~~~~~

Each candidate ran alone on a routed scratch build, then sign-off ``--only
power`` with the window, one revision at a time. The released builds,
measured the same way, repeat release 2.3's figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Run
     - ``power_mw``
     - ``macro_power_mw``
     - Outside the SRAMs
   * - Base, released
     - 84.397 mW
     - 12.513 mW
     - 71.884 mW
   * - Base, clock buffers
     - 80.293 mW
     - 12.522 mW
     - 67.771 mW (-4.113)
   * - Base, SRAM strobes
     - 76.517 mW
     - 4.582 mW
     - 71.935 mW (+0.051)
   * - Final, released
     - 87.511 mW
     - 12.525 mW
     - 74.987 mW
   * - Final, clock buffers
     - 84.624 mW
     - 12.510 mW
     - 72.114 mW (-2.873)
   * - Final, SRAM strobes
     - 79.787 mW
     - 4.586 mW
     - 75.202 mW (+0.215)

Sign-off's SRAM figure falls by 7.93 mW with the strobes, the drop that its
independent weighting of ``A_MEN``, ``A_WEN`` and ``A_REN`` predicts, while
the clock-edge energy counted edge by edge falls by 0.46 mW (12.367 to
11.904 mW, ``make sram-energy``). The power outside the SRAMs does not move
beyond the noise of a new synthesis. The register file's gates were not
trialled alone, since the change does not apply to the released sources
without ECO 1; the spin's own layouts carry them.

Repair buffers
~~~~~~~~~~~~~~

The spin's first routed layouts drew 4.88 mW (base, 7,729 cells) and
5.24 mW (final, 7,817 cells) in repair buffers, in sign-off's windowed
per-instance power. Ranked by the unit of the net they sit on, the nets
inside the two transforms carry 2.17 and 2.07 mW, the row transform's
output to the eight corner-turn SRAMs' write data 0.77 and 0.83 mW, the
calibration delay line's output to the premultiplier 0.35 and 0.45 mW, and
the corner turn's read merge 0.20 and 0.15 mW; the 256 bank output nets
carry almost nothing. The transforms' nets lie within their units, and the
write data must reach SRAM pins in both corridors wherever its driver
stands, so no region can shorten them.

The trial fenced the read merge (369 cells, the final merge, the shift and
the partial words of the near corridor's banks) in an 86 um region at the
east end of the south corridor before global placement, beside the output
and queue registers, in a scratch worktree of 9693097, and measured it at
the clock tree stage in the window.

.. list-table::
   :header-rows: 1

   * - Pair, same flow and seed
     - Total
     - Clock network
     - The merge's repair buffers
   * - Base, fence less the spin's layout
     - +0.962 mW
     - +0.383 mW
     - -0.042 mW
   * - Base, the final merge alone fenced
     - +0.627 mW
     - +0.683 mW
     - -0.047 mW
   * - Base, fence at placement seed 2 less seed 2
     - +0.827 mW
     - +0.465 mW
     - +0.029 mW
   * - Final, fence less the spin's layout
     - +0.971 mW
     - +1.018 mW
     - +0.006 mW
   * - Base, seed 2 less seed 1 (noise)
     - -0.002 mW
     - +0.308 mW
     - -0.061 mW

The fence saves the merge a few buffers, but the far banks' capture nets
grow by as much, and every pair costs more than the noise, mostly in the
clock network. Setup and hold held in every run. The trial is not taken,
which confirms review row P11.

First layouts
-------------

The spin's flow is the 1.x flow on the patched sources (``make lp-src``)
with ``flow/grade_lp.tcl``. A first run on the 1.1 sources alone, with the
spare islands and the smaller clock buffers, reached 80.74 mW in the
window, 68.22 mW of it outside the SRAMs, and routed with +0.449 ns of
setup and +0.395 ns of hold at the slow corner (flow reports). With the RTL
patch the layouts showed four faults, each fixed before the runs below:

* The SRAM clock pins hung on the free tree. Synthesis names the idle
  gate's output net ``_00391_``, so a root given by net name matched
  nothing and the SRAMs took free-running edges. The settings now name the
  gate instance (``sram_clock_root u_idle_gate.u_cell``), and the twelve
  SRAMs hang on nets below it (``Clocked u_cal.u_bank0.u_macro from
  clknet_6_5__f__00391_``).
* The spare gates' enables sat on tie-low cells. The timer then takes the
  gates' outputs as constant even with ``scan_en`` high, so sign-off found
  93 scan inputs unconstrained in both modes (``fail endpoints/func: 93
  endpoints are unconstrained: u_ahb.u_bridge.read_data[17]$_DFF_P_/SCD``)
  and the spare flops' shift paths were timed in no mode. Each gate's
  enable now comes from a hold flop on the gate's own output, reset to 0 and
  fed from the tie-low cell, so the gate stays shut and the timer sees a
  gated clock. ``check_spares.py --gated`` checks the hold flop.
* Scan stitching stopped on that flop's output net, which the spare
  cells' do-not-touch rule covered (``ODB-0373``); the net was renamed.
* The spin's bench ended its runs with ``LP PASS``, and sign-off's coverage
  and mutant checks want ``BENCH PASS`` as the last line; the bench now
  prints it after its own verdict.

Sign-off
--------

Each revision had one whole development run (``make signoff-lp REV=...
SIGNOFF_ARGS="-j 4 --record"``): lp-base at b8aba90 and lp-final at
6c255bb, on the same layouts (the flow did not change between them). Both
ended SIGNOFF PASS with 30 checks passed and 0 of 6 (base) and 0 of 7
(final) own checks failed: scan flush through every chain with the spare
and hold flops, four-state reset of the patched RTL and the netlist,
clock insertion with the SRAM leads, utilization, the drop-in match with
the released layout of the same revision, the spare flops and their gates,
and for the final the match with the spin's base. The base's run took its
power before the SRAM edge setting of ``[power] macro_mw`` was committed,
so its power and IR were recorded again with ``--only power,ir --record``.

.. code-block:: text

   SIGNOFF PASS feldspar_bf_lp-base: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS feldspar_bf_lp-final: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2119 s
   PASS  coverage     7 of 7 items passed, 1598 s
   MATCH PASS
   Own checks: 0 of 7 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - lp-base
     - lp-final
     - Released ECO 1 base, final
   * - Setup, worst (slow, functional)
     - +0.184 ns
     - +0.633 ns
     - +0.322, +0.441 ns
   * - Hold, worst (shift, fast)
     - +0.020 ns
     - +0.030 ns
     - +0.063, +0.097 ns
   * - Hold, functional, fast
     - +0.125 ns
     - +0.114 ns
     -
   * - Clock latency (sign-off)
     - 2.180 ns
     - 2.278 ns
     - 1.573, 1.576 ns
   * - Clock insertion, worst at a register or SRAM (own check, limit 3.0 ns)
     - 2.457 ns
     - 2.468 ns
     - 1.761, 1.813 ns
   * - SRAM clock lead on the registers' mean (slow)
     - 0.012 to 0.279 ns
     - 0.014 to 0.252 ns
     -
   * - Tree skew (tree builder), largest register slew
     - 162.7 ps, 172 ps
     - 209.1 ps, 165 ps
     - 91.2, 103.6 ps
   * - Static drop, worst rail
     - 0.143%
     - 0.138%
     - 0.160%, 0.214%
   * - Synthesized cells
     - 44,319
     - 46,657
     - 44,305, 46,719

.. image:: feldspar_bf_lp-final_routed.png
   :width: 500px
   :alt: Routed layout of the spin's final

The spin's final (``make picture-lp REV=lp-final``): the idle clock gate
in the SRAM column near the middle of the die, where the placer put it
(896, 537 um in the final, 824, 692 um in the base), and the five spare
clock gates, ringed. ``feldspar_bf_lp-base_routed.png`` is
the base.

The worst functional setup paths of both revisions run from the bridge's
held access address to its read data register across the register side
(``u_ahb.u_bridge.access_address[1]`` to ``read_data[3]``, +0.183 ns in
the base), and the worst hold in shift is the removal of ``rst_n`` at the
reset synchronizer (+0.020 ns base, +0.030 ns final).

Power
-----

Streaming power is sign-off's, in the window 186,346.130 to 251,777.470 ns,
which ``make check-power-window`` derives for the spin's sources exactly as
for 1.1: the idle gate costs no wake-up cycle. The spin's configuration adds
0.742 mW to each SRAM through ``[power] macro_mw``, the counted less the
weighted clock-edge energy, so that ``power_mw`` is the figure for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp-base
     - lp-final
   * - ``power_mw`` without the SRAM setting
     - 72.142 mW
     - 75.873 mW
   * - ``power_mw`` with it (the top's figure)
     - 81.046 mW
     - 84.777 mW
   * - ``macro_power_mw`` without, with
     - 4.575, 13.479 mW
     - 4.591, 13.495 mW
   * - Outside the SRAMs, both ways (bound)
     - 67.567 mW (68.2)
     - 71.282 mW (72.3)
   * - Released ECO 1 outside the SRAMs
     - 71.90 mW
     - 75.01 mW
   * - SRAM clock-edge energy counted (limit 11.95 mW)
     - 11.904 mW
     - 11.904 mW
   * - Static drop without, with the setting
     - 0.143%, 0.143%
     - 0.138%, 0.138%

The setting leaves the power outside the SRAMs unchanged to the last digit
and moves no worst drop: the worst node lies in the standard cells, away
from the SRAM column.

``make power-states`` with each revision's sign-off extraction (typical
corner, zero-delay activity of the routed netlist):

.. list-table::
   :header-rows: 1

   * - State
     - lp-base
     - lp-final
     - Released ECO 1 base, final
   * - Idle, ``CTRL.enable`` clear
     - 1.247 mW
     - 1.329 mW
     - 10.80, 10.90 mW
   * - Idle, the same with a sample held at the port
     - 1.248 mW
     - 1.331 mW
     -
   * - Idle, enabled, no frame
     - 1.248 mW
     - 1.331 mW
     - 10.80, 10.90 mW
   * - Configuration
     - 3.208 mW
     - 3.264 mW
     - 11.85, 12.01 mW

While idle the clock network draws 0.709 and 0.791 mW and register
internal power 0.53 mW. The breakdown of the final's streaming power
(``scripts/power_breakdown.py --macro-mw 0.742``) gives 9.76 mW of clock
network, 33.86 mW of register internal power, 27.65 mW combinational and
13.49 mW in the SRAMs. By clock source, the AHB-Lite registers keep 56
free-running flops (0.16 mW), the bridge's ``clk`` side and the slave's
``hclk`` side, while the register file's 973 flops behind gates draw
0.02 mW; the calibration stage keeps 60 free-running flops (0.46 mW), its
sample capture and frame opening.

Open
----

* The tree builder's own skew is 162.7 ps (base) and 209.1 ps (final)
  against the tree's aim of 0.15 ns, which the builder counts as passing
  its ``-max_skew`` with its reserve. The smaller buffers alone gave 152 to
  169 ps in the trials, and the free-clock branch is balanced against the
  gated trunk. A tighter aim (0.10 ns) gave 193.3 ps on the final and no
  other gain, so the setting stayed. Setup and hold hold at every corner.
* Sign-off's clock skew figure is 0.303 ns (base) and 0.270 ns (final),
  against 0.229 and 0.298 ns released.
* The repair-buffer trial was not taken.
* No sign-off ran on a layout without the idle gate, so the gate's own
  cost in the window is not separated from the layout's noise.
