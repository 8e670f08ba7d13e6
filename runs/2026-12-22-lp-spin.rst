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
