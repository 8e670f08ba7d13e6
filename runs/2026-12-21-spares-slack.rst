Grade slack, stub budget and static drop with spare cells
=========================================================

Release 2.1 gave the grade 96 spare-cell islands and a flow slew limit of
1.76 ns. The final's sign-off setup slack fell from +0.205 to +0.078 ns,
while the base's rose from +0.104 to +0.396 ns, and the worst static drop
of the base fell from 0.15% to 0.10%. This record compares the 2.0 and 2.1
layouts to find out why, and measures the stub budget of the 2.1 layouts.
No layout was changed.

Runs and files
--------------

The 2.0 layouts are copies of the routed files of the 2.0 release build
(commit 2546c45) in ``/var/cache/feldspar-2.0``. The 2.1 layouts and their
sign-off folders are those of the 2.1 release run of commit 4efe975 in
``/var/cache/feldspar-rel21``. The runs below used the repository at
adf0d52, whose sign-off configuration, constraints, flow settings and
budget script equal 4efe975's.

.. list-table::
   :header-rows: 1

   * - Label
     - Folder
     - What it is
   * - ``so20-base``, ``so20-final``
     - ``/var/cache/feldspar-slack/so20-base``, ``so20-final``
     - Sign-off's ``timing`` group and ``ir`` check on the 2.0 layouts
   * - ``rel21-base``, ``rel21-final``
     - ``/var/cache/feldspar-rel21/signoff/feldspar_bf_164-base``, ``-final``
     - Sign-off of the 2.1 release run
   * - ``budget``
     - ``/var/cache/feldspar-slack/budget_*.log``
     - ``make spares-budget`` on the 2.1 and 2.0 routed layouts

The sign-off runs on 2.0 read a copy of ``signoff/feldspar_bf_164.toml``
(``/var/cache/feldspar-slack/so20.toml``) whose ``def`` names the 2.0 DEF
and which has no ``gds``, since no 2.0 GDS is kept. Neither check reads
the GDS or the synthesized netlist:

.. code-block:: text

   signoff run /var/cache/feldspar-slack/so20.toml -D rev=final --only timing,ir --out /var/cache/feldspar-slack/so20-final -j 4
   SIGNOFF PARTIAL feldspar_bf_164-final (not signed off): 9 passed; not run: lock, design, ...
   figures: period_ns=6.1035 setup_slack_ns=0.20481 hold_slack_ns=0.043707 ...
   SIGNOFF PARTIAL feldspar_bf_164-base (not signed off): 9 passed; not run: lock, design, ...
   figures: period_ns=6.1035 setup_slack_ns=0.10415 hold_slack_ns=0.045372 ...

Setup, hold, static drop (0.14% and 0.15%) and power (41.44 and 40.23 mW)
equal the 2.0 record (``runs/2026-12-21-release-2.0.rst``).

Neither the 2.0 record nor doc/release.rst gives a checksum of the grade's
routed DEF, so the DEF copies could not be compared with a recorded
figure. Their netlists and all three SPEF files of each revision equal
release 2.0's view checksums in doc/release.rst (8 of 8 files), and the
DEFs' sha256 (base ``b76f6a27...``, final ``7cb2d43c...``) equals what the
copies' own eco and final stage logs printed when they wrote them. The 2.0
record gives no hash of the synthesized netlist either. The build's
``synth.v`` (base ``993000a1...``, final ``be407801...``) is the one that
the 2.1 release sign-off read, its ``size`` check counted 45,200 and 47,528
cells as the 2.0 record does, and ``rtl/`` has not changed since 2546c45.

The stage logs next to the 2.0 copies are not all of 2.0. At the top of
``/var/cache/feldspar-2.0`` (the base), ``spares.log``, ``global_place.log``
(which reads ``spares.odb`` and holds 623,471 um2 of fixed cells, 14,860
more than 2.0) and ``scan_stitch.log`` (``cannot trace the clock of
spare_west_00_flop to a port``) come from the first spare-cell trial. The
other base logs hold 608,611 um2 of fixed cells, and the eco and final
logs wrote the 2.0 DEF. In ``logs-final/`` only ``spares.log`` is from a
trial. The comparisons below use the 2.0 logs alone.

Worst setup path of the final
-----------------------------

The worst paths of the two finals start at different registers but run
through the same logic, the corner turn's read merge. Each bank's data
enters an ``a22oi`` with its bank select, and a ``nand4`` joins the banks.
The banks' data and select flops sit in different corridors of the SRAM
column, so some inputs of the merge cross an SRAM row. In both finals the
worst path crosses the SRAMs between y = 208 and 467 um (banks b0, b1, a2
and a3), in 2.0 over b1 and a3 and in 2.1 over b0 and a2. In 2.0 the
crossing carries bank b0's data, and in 2.1 the bank select
``read_bank_2[3]``. From ``timing/func/slow_1p08V_125C/setup.rpt`` of
``so20-final`` and ``rel21-final``:

.. code-block:: text

   2.0   2   64.1425    0.3384    0.5847    2.3683 v u_corner_turn.u_bank_b0.frame_data[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2.0   1  172.2529    2.2273    1.8407    4.2090 ^ _079375_/Y (sg13g2_a22oi_1)
   2.0   2    8.1309    0.4907    0.7301    4.9391 v _079383_/Y (sg13g2_nand4_1)
   2.1   8   30.5925    0.0963    0.2088    2.6571 v rebuffer3459/X (sg13g2_buf_2)
   2.1   1    3.2233    0.1673    0.1328    2.7900 ^ _040898_/Y (sg13g2_a22oi_1)
   2.1   1  222.5307    1.4046    1.0922    3.8821 ^ load_slew12971/X (sg13g2_buf_1)
   2.1   3   29.0378    0.7787    1.1403    5.0224 v remap12473/Y (sg13g2_nand4_1)

.. list-table::
   :header-rows: 1

   * - Slow corner, ``func`` mode
     - 2.0 final (``so20-final``)
     - 2.1 final (``rel21-final``)
   * - Start, end
     - ``u_bank_b0.frame_data[16]`` to ``out_q[6]``
     - ``read_bank_2[3]`` to ``out_i[13]``
   * - Slack
     - +0.205 ns
     - +0.078 ns
   * - Launch clock arrival
     - 1.784 ns, through bank b0's frame gate
     - 1.762 ns
   * - Capture clock arrival after the edge
     - 1.595 ns, through ``u_out_gate``
     - 1.538 ns, through ``u_out_gate``
   * - Clock to Q, and the select's buffers
     - 0.585 ns (64 fF)
     - 0.447 + 0.448 ns (two ``buf_2``, fanout 8 each)
   * - SRAM-row crossing, driver and the gate behind it
     - 2.571 ns: ``a22oi_1`` into 172 fF at 2.23 ns slew, ``nand4_1``
     - 2.365 ns: ``a22oi_1``, ``buf_1`` into 223 fF at 1.40 ns slew, ``nand4_1``
   * - Crossing net, routed against its pins' half perimeter
     - 1,000 um against 287 um
     - 1,187 um against 285 um
   * - Rest of the path
     - 2.055 ns, 8 gates, a 302 um net (``o21ai_1``, 70 fF)
     - 2.009 ns, 6 gates, a 280 um net in the bottom corridor (``a22oi_1``, 56 fF)
   * - Data path
     - 5.211 ns
     - 5.269 ns
   * - Setup time, CRPR
     - 0.360, 0.043 ns
     - 0.405, 0.055 ns

The slack fell by 0.127 ns. The crossing itself is 0.206 ns faster in 2.1
and the gates after it 0.046 ns, but the crossing now sits behind the
select's two buffers, which cost 0.311 ns more before it. The capture
clock comes 0.057 ns earlier, the endpoint's slower data edge asks 0.045 ns
more setup, and the launch and CRPR give back 0.034 ns. In both layouts the
crossing and the gate behind it take about half of the data path, and the
crossing net runs about a millimetre in Metal3 to Metal5 round an end of
the SRAM row (the 2.1 net round the west end to x = 636 um, the 2.0 net
round the east end).

Each layout's worst path lies far from critical in the other. The router's
timer, on sign-off's DEF, slow corner SPEF and effective SDC, gave the two
worst paths within 1 ps of sign-off:

.. list-table::
   :header-rows: 1

   * - Path
     - 2.0 final
     - 2.1 final
   * - ``read_bank_2[3]`` to ``out_i[13]``
     - +2.437 ns
     - +0.078 ns
   * - ``u_bank_b0.frame_data[16]`` to ``out_q[6]``
     - +0.204 ns
     - +1.892 ns

In the 2.1 final the b0 data flop (now an ``sdfrbpq_2``) drives the
crossing on its own net, and in 2.0 no net of the select path carries more
than 33 fF.

Slack of every endpoint
-----------------------

Worst setup slack of each endpoint in the ``func`` mode at the slow corner,
from ``sta.tsv`` of each run's ``timing/func/slow_1p08V_125C``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 base
     - 2.1 base
     - 2.0 final
     - 2.1 final
   * - Worst, 20th worst (ns)
     - +0.104, +0.178
     - +0.396, +0.411
     - +0.205, +0.374
     - +0.078, +0.269
   * - Endpoints under 0.2 / 0.3 / 0.4 ns
     - 27 / 64 / 129
     - 0 / 0 / 1
     - 0 / 5 / 103
     - 5 / 107 / 202
   * - Under 0.5 / 1.0 ns
     - 506 / 1,778
     - 149 / 1,498
     - 671 / 2,004
     - 666 / 1,928
   * - Median (ns), endpoints
     - +4.825, 15,021
     - +4.895, 15,117
     - +4.825, 15,390
     - +4.807, 15,486

The final's tail between 0.2 and 0.4 ns grew, and below 0.5 ns it is the
same size. Of the 107 endpoints under 0.3 ns, 17 are the read merge and 90
are SRAM read data (``A_DOUT`` to ``frame_data``) of corner turn banks a1
(32), b1 (26), b3 (23) and a0 (9). The clock stage's report shows why
(``cts.log`` in ``/var/cache/feldspar-2.0/logs-final`` and
``/var/cache/feldspar-rel21/164-final``, slow corner, after its repair).
Those banks' clock pins lead the registers' mean arrival by 0.100 to 0.162
ns in the 2.1 final, against 0.340 to 0.352 ns in 2.0 and the grade's
window of 0.2 to 0.45 ns (``sram_clock_lead``), so their read data comes
later:

.. list-table::
   :header-rows: 1

   * - Corner turn bank
     - a0
     - a1
     - a3
     - b1
     - b3
     - a2
   * - SRAM clock lead, 2.0 / 2.1 final (ns)
     - 0.341 / 0.100
     - 0.340 / 0.122
     - 0.335 / 0.260
     - 0.352 / 0.162
     - 0.350 / 0.161
     - 0.341 / 0.285
   * - Worst read slack, 2.0 / 2.1 final (ns)
     - +0.390 / +0.276
     - +0.475 / +0.267
     - +0.468 / +0.305
     - +0.458 / +0.294
     - +0.458 / +0.289
     - +0.368 / +0.439

The clock stage picks a tree net near each SRAM from placement estimates,
so the lead follows placement. The 2.0 base shows the same thing on
``u_cal.u_bank0`` (lead 0.097 ns, 48 read endpoints under 0.3 ns).

The base
--------

The same read merge held the 2.0 base's worst path and holds the 2.1
base's. In 2.0 ``u_bank_a2.frame_data[13]`` to ``g_queue[1].word[13]``
crossed its SRAM row on an ``a22oi_1`` into 162 fF at 2.09 ns slew
(1.853 ns) and a ``nand4_1`` (1.363 ns), slack +0.104 ns. In 2.1
``u_bank_a0.frame_data[0]`` to ``out_i[12]`` crosses on a ``buf_1``
(``load_slew12424``, 216 fF, 1.36 ns slew, 1.066 ns) behind its
``a22oi_1`` (0.278 ns) and before an ``and4_1`` (0.684 ns), slack
+0.396 ns. The crossing took 3.216 ns in 2.0 and 2.027 ns in 2.1.

Spare islands and the slew limit
--------------------------------

The 2.1 final's path lies in the SRAM column (DEF places of the release
build). Its launch flop stands at (1022.4, 495.2) um, 22 um from island
``spare_column_11``, and the path ends in the bottom corridor, where its
280 um corridor net passes ``spare_column_04``, ``05`` and ``06``. That
net is routed 280 um against 273 um between its pins, so it makes no
detour round the islands, and the crossing net's long route goes round the
SRAM row in Metal3 to Metal5, above any island. Nothing in the reports
shows a cell of the path pushed aside by an island.

The crossing's ``buf_1`` (``load_slew12971``) was put in by the slew repair
of the global-route stage, the first stage whose DEF holds it, with the
flow limit in force. The largest slew on the 2.1 path is 1.405 ns, so no
cell on it sits at the 1.76 ns limit. The 2.0 crossing ran at 2.227 ns.
The repair at that stage found more slew violations with the limit
(``global_route.log`` of the 2.0 copies, ``logs-final/`` for the final, and
of ``/var/cache/feldspar-rel21/164-base`` and ``164-final``):

.. code-block:: text

   2.0 base   [INFO RSZ-0034] Found 6 slew violations.
   2.1 base   [INFO RSZ-0034] Found 40 slew violations.
   2.0 final  [INFO RSZ-0034] Found 16 slew violations.
   2.1 final  [INFO RSZ-0034] Found 41 slew violations.

The routed layouts hold 64 and 178 slew buffers (``load_slew``) in the
base and 104 and 137 in the final, 2.0 and 2.1.

The cause is placement noise. The final's worst path is a different input
of the same read merge that limited both 2.0 layouts, with a margin within
0.13 ns of 2.0's, and each layout's worst path has 1.9 to 2.4 ns of slack
in the other. The slew limit buffered the SRAM-row crossing in both 2.1
layouts and made it faster, by 0.21 ns in the final and 1.19 ns in the
base, where it is the largest difference between the two worst paths. The
islands stand beside the path without bending it. They change the
placement like any other change, and with two layouts of each revision
that cannot be told apart from the rest of the noise.

Stub budget from the 2.1 layouts
--------------------------------

``make spares-budget REV=164-base BUDGET_START=/var/cache/feldspar-rel21/164-base/final``
and the same for ``164-final``. The same target on the 2.0 copies
reproduced the plan's table to the last digit:

.. code-block:: text

   region       nets      p5_ns  budget_ns reach_um
   west        26589      0.397      0.297      186
   column       9853      0.386      0.286      179
   east        12692      0.401      0.301      188

.. list-table::
   :header-rows: 1

   * - Region
     - 5th percentile slack, base / final, 2.1 (ns)
     - Budget, base / final, 2.1 (ns)
     - Reach, base / final, 2.1 (um)
     - Reach of the grade, 2.1 / 2.0 (um)
     - Pitch (um)
   * - West
     - 0.531 / 0.397
     - 0.431 / 0.297
     - 270 / 186
     - 186 / 182
     - 180
   * - SRAM column
     - 0.543 / 0.386
     - 0.443 / 0.286
     - 277 / 179
     - 179 / 192
     - 120
   * - East
     - 0.561 / 0.401
     - 0.461 / 0.301
     - 288 / 188
     - 188 / 199
     - 190

The 2.0 figures were 0.391 / 0.408, 0.407 / 0.418 and 0.499 / 0.418 ns
(doc/plan.rst). The final binds in every region now. Its budget fell by
0.011 to 0.032 ns, most in the column, where its SRAM read paths lost
slack. At the plan's 2.7 ps per um for stacked drive-1 gates, the reach
behind a NOR2, AOI21 or OAI21 is 110, 106 and 111 um, against the plan's
110, 110 and 145 um. The measured largest distances to a ``clk`` island
(173, 117 and 177 um, ``runs/2026-12-21-spares.rst``) lie within the new
reach.

Static drop of the base
-----------------------

From ``ir/VDD.log``, ``ir/VSS.log`` and the voltage files of ``so20-base``
and ``rel21-base``, with the instances' power from their ``power`` folders
and places from their ``layout/final.def``. Both runs fed VDD at the same
168 and VSS at the same 150 TopMetal1 points of
``signoff/feldspar_bf.shared.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 base (``so20-base``)
     - 2.1 base (``rel21-base``)
   * - Power in the solver
     - 40.2 mW
     - 41.3 mW
   * - Average drop, VDD / VSS
     - 0.250 / 0.234 mV
     - 0.256 / 0.240 mV
   * - Worst VDD drop
     - 1.202 mV (0.10%), at ``clkbuf_leaf_155_clk``, (1864.3, 509.8) um, east core edge
     - 1.179 mV (0.10%), at ``FILLER_160_0``, (11.5, 616.1) um, west core edge
   * - Worst VSS drop
     - 1.822 mV (0.15%), at ``clkbuf_leaf_19_clk``, (636.5, 616.1) um
     - 0.901 mV (0.075%), at (10.1, 650.2) um, west core edge
   * - Worst rail
     - VSS, 0.15%
     - VDD, 0.10%

The average drop rose with the power. The 2.0 figure came from one clock
tree leaf, ``clkbuf_leaf_19_clk``, a ``buf_16`` drawing 61.8 uW, beside
the west side of SRAM bank a0. The 2.1 tree has a ``buf_8`` of
28.3 uW there (``clkbuf_leaf_18_clk``), and VSS within 25 um drops
0.69 mV. The worst rail became VDD, whose worst drop stayed at about
1.2 mV. It lies at the end of a Metal1 rail west of the first VDD strap
(x = 90.64 um), 113 um from the nearest source point, in the calibration
input's sampling registers and clock leaves.

The fall from 0.15% to 0.10% is therefore the moved clock leaf, with the
grid and sources unchanged. The nearest island is 113 um from the 2.0 hot
spot and 81 um from the 2.1 worst spot. Neither layout holds decap, the
islands add 288 tie cells (1,322 to 1,610), and fill fell from 72,478 to
71,059 cells. None of these draws current near the worst spots. The final
behaves alike. Its worst rail is VDD at the west core edge in both
releases, 1.629 mV (0.14%) in 2.0 and 1.456 mV (0.12%) in 2.1.

For the next grade respin
-------------------------

* ``make spares-budget`` without ``REV=164-base`` or ``164-final`` timed the
  layout with the 1.x settings and stopped, and make still exited 0,
  because the ``grep`` that ends the pipe decided the exit status:

  .. code-block:: text

     region       nets      p5_ns  budget_ns reach_um
     Error: spares_budget.tcl, 53 can't read "spare_stub_margin": no such variable

  The target now refuses a revision outside the grade and fails when the
  script fails (``set -o pipefail``); both cases were seen to exit with an
  error. This is a fault of the make target, not of the layouts.

* The east pitch of 190 um exceeds the 2.1 final's east reach of 188 um,
  where the plan sets the pitch equal to the reach. The column's reach of
  179 um is 1 um short of the 180 um within which the plan wants a second
  island. The measured farthest cell (177 um in the east) is still within
  reach. The distance to the second nearest island was not measured.
* The global-route repair takes its slew margin (30%) off the tighter of
  the library's and the flow's limit, so with 1.76 ns it aims at about
  1.23 ns. That fits the rise from 6 to 40 and 16 to 41 slew violations
  above, though the flow prints no target. It helped the crossings, and
  the base's routed layout holds 178 slew buffers against 2.0's 64.

Outside the spare stage, the clock stage left four corner turn SRAMs of the
2.1 final with 0.100 to 0.162 ns of clock lead, below the 0.2 ns at which
the grade's window starts, which costs their read paths up to 0.21 ns.

Not run or not determined
-------------------------

* On the 2.0 layouts only the ``timing`` group and the ``ir`` check ran.
  Sign-off's ``power`` check did not run there, and the 2.0 power figures
  are the solver's total and the sum of the instances' power that ``ir``
  used.
* The SRAM clock arrivals at sign-off were not read, since ``sta.tsv``
  does not list the macros' clock pins. The leads above are the clock
  stage's estimates.
* The router's timer was used only for the two named paths. Its overall
  worst slack on those files (-91 ns) differs from sign-off's, and the
  cause was not looked into.
* Whether the islands changed the placement of the read merge cannot be
  told from two layouts per revision. No layout was placed without islands
  and with the slew limit.
* The grid near the 2.0 VSS hot spot (via stacks, Metal5 straps) was not
  inspected, and no voltage map was drawn, so why 61.8 uW there gave
  1.82 mV was not determined.
