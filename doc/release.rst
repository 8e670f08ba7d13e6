Release 3.1
===========

Release 3.1 hands over the ten layouts of release 3.0 with one change of
function in every one of them: with ``CTRL.enable`` at 0, an early
``smp_first`` closes the open frame with zeros but opens no frame
(doc/interface.rst, Framing). Before, every such ``smp_first`` opened
another frame, so a source that kept sending short frames was never
stopped. The mend is in ``rtl/calibration_input.sv`` (commit 4041bb2), so
the 1.0 layouts, the grade and the spin are new layout runs, and ECO 1 and
ECO 2 are made again by their scripts on the new databases.
The sign-off of record ran on a clean build of 892010a
(``runs/2026-12-23-release-3.1.rst``).

Sign-off runs
-------------

The main figures of the ten layouts were recorded in ``--only`` runs with
``--record`` on a clean clone's build of 3fc13b2 (54d644a), and the spin's
again on a clean clone's build of c8bedca (a6f254a), whose clock tree
stage lays out the spin anew; the release bars refuse ``--record``.

In a clean clone of 892010a with an empty build folder, ``make
signoff-builds`` built all ten layouts, whose 120 view files equal the
checksums below. The ten ``signoff-layout-*`` targets that ``make
signoff`` runs were then run on that build with ``SIGNOFF_ARGS="--release
-j 4"`` (the spin) and ``"--release -j 3"`` (the other eight), and on the
same build ``make check-power-window`` (10 of 10 equal to their workload runs),
``make check-sram-energy`` (11.904 mW counted against 11.95 mW in each
spin revision), ``make check-idle-power`` (at most 1.332 mW against
3.0 mW) and ``make check-release-sums`` (120 of 120 equal). All ten
layouts are SIGNOFF PASS under the release bars, 30 checks passed in base
and final and 31 in the other eight, and every own check passed. The
eight layouts other than the spin gave the same figures as the release
run of 54d644a, whose views were the same files.

Targets and results
-------------------

Setup and hold are sign-off's worst slack over every mode and corner. The
figures before are release 3.0's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - Before
     - Static IR drop
     - Streaming power (mW)
     - Before (mW)
   * - Base
     - +0.674, +0.070
     - +0.323, +0.071
     - 0.158%
     - 84.38
     - 84.40
   * - Final
     - +0.591, +0.013
     - +0.441, +0.097
     - 0.132%
     - 87.91
     - 87.51
   * - ECO 1 base
     - +0.563, +0.070
     - +0.322, +0.063
     - 0.158%
     - 84.41
     - 84.41
   * - ECO 1 final
     - +0.522, +0.013
     - +0.441, +0.097
     - 0.132%
     - 87.94
     - 87.53
   * - Grade base (6.1035 ns)
     - +0.257, +0.081
     - +0.396, +0.043
     - 0.181%
     - 104.01
     - 104.08
   * - Grade final (6.1035 ns)
     - +0.082, +0.034
     - +0.078, +0.060
     - 0.167%
     - 108.44
     - 108.21
   * - ECO 2 base
     - +0.257, +0.081
     - +0.396, +0.044
     - 0.181%
     - 104.01
     - 104.08
   * - ECO 2 final
     - +0.082, +0.034
     - +0.078, +0.060
     - 0.167%
     - 108.44
     - 108.21
   * - Spin base
     - +0.353, +0.108
     - +0.184, +0.020
     - 0.133%
     - 81.37 (67.88 outside the SRAMs, bound 68.2)
     - 81.05 (67.57)
   * - Spin final
     - +0.362, +0.034
     - +0.633, +0.030
     - 0.127%
     - 85.41 (71.92 outside the SRAMs, bound 72.3)
     - 84.78 (71.28)

First-beam latency is 1,126 cycles (1,132 in the grade) and every frame
takes 1,024 cycles, as before. Synthesized cells: 44,395 (base), 46,684
(final), 44,937 (grade base), 47,544 (grade final), 44,303 (spin base) and
46,750 (spin final). Sign-off's mutants are caught at 100% (all and control) in every layout
but the spin, which keeps release 3.0's two survivors (29/30 and 19/20 in
each revision).

Changes since 3.0
-----------------

* ``rtl/calibration_input.sv``: a sample with ``smp_first`` opens a frame
  only if it was transferred while ``CTRL.enable`` was 1 (4041bb2). The
  ECO 1, ECO 2 and spin patches apply to the mended file, so every layout
  holds the change.
* doc/interface.rst: the framing rule for an early ``smp_first`` with
  ``CTRL.enable`` at 0, and the edges, bounds and conditions that a reader
  had to guess: the first-beam count, the 1,200-cycle promise, the edges of
  ``STATUS.busy``, ``STATUS.frame_error``, ``FRAME_COUNT`` and
  ``LAST_EXP`` and of ``smp_ready`` after enable, the wait-state bound,
  withdrawn offers, the shortest ``rst_n`` pulse and the ERROR exception
  for an access in progress (842a276).
* The framing bench (``tests/framing``) runs in every sign-off
  configuration and in CI (09c12c0, 954ab88).
* ECO 1 and ECO 2 find the ``STATUS`` write strobe by simulating the
  flags' next-state cones over every value of the bridge registers
  (e2215de). ECO 1 takes 10 cells in the base and 9 in the final; ECO 2
  takes 10 spares in the base and 12 in the final.
* Every layout holds each net to 1.76 ns of slew in the flow, 70% of the
  cells' limit, as the grade and the spin did (b07b2ff).
* The lock copy holds the compact level's three limits files (8e2df14).
* The spin hangs each SRAM clock pin where the lead measured at the pin
  itself, with its wire and load, is 0.08 to 0.32 ns on the registers'
  mean, on a net that clocks no other SRAM or on a buffer of its own, and
  its clock tree stage stops if a pin is outside that (c8bedca). Picked by
  the driving net's arrival, one SRAM of the spin base and two of the
  final were clocked after the mean; the spin's two layouts are new
  layout runs, and the other eight are unchanged.
* ``make signoff`` compares every view with this release's checksums; the
  comparisons with releases 1.1, 2.0, 2.1 and 2.3, whose layouts this
  release replaces, and the rebuild of 2.0's grade views from 2546c45, are
  gone from it. They run as they stood at c9a64c3 (``git checkout c9a64c3
  && make signoff``).

Open items
----------

* The ECO 2 reference proofs' bad twins (``make
  equivalence-eco2-reference-bad``) are refused by the equivalence
  checker's search for a difference, which is bounded by time. Run inside
  CI's branches, the base's twin ended INCONCLUSIVE, with no relation
  between the registers found, twice: on a clean clone of 03c14bc beside two
  sign-off runs, and in the CI run of 2c62253. CI now runs both twins after
  its six branches, side by side with four threads each (5b7e869); an
  undecided end still fails the check. Alone, thirteen runs of the base's
  twin refused it in 222 to 730 s, also with CPU load or 36 GB of memory
  held beside it, so the load that ends the search early was not
  reproduced (``runs/2026-12-23-release-3.1.rst``, CI).
* Two mutants survive in the spin, as in 3.0: the idle gate's enable stuck
  at 1 (no change at the ports; ``make check-idle-power`` refuses it by
  power) and ``fft_stage.sv`` line 188 stuck at 0 in
  ``u_row_fft.u_stage_a.busy``, believed unreachable but not proven.
* The spin's tree builder skew is 159.6 ps (base) and 182.0 ps (final)
  against the tree's aim of 150 ps; setup and hold are met at every corner.
* The thinnest margins are met but small: hold +0.013 ns in the final and
  its ECO 1, setup +0.082 ns in the grade final and its ECO 2, hold
  +0.034 ns in those two and in the spin final.
* ECO 1's clear net in the final slews 1.98 ns at the flow's slow corner,
  above the flow's aim of 1.76 ns and within the cells' 2.51 ns, which
  sign-off's ``electrical`` check holds; the ECO stage repairs no slew.
* Configuration and idle power were measured again on the 3.1 base and the
  spin's two layouts; the other layouts' figures in doc/integration.rst are the 2.3 layouts'
  and say so. ``make sram-energy`` was not run again on the 1.x and grade
  layouts, and the stricter antenna deck not on the 3.1 GDS files.
* The development build of 8e2df14 gave other ECO 1 and ECO 2 final view
  files than the clean clone; the cause was not found.
* The framing bench's known weaknesses are in ``tests/framing/README.rst``.
* ``make check-views`` now passes on every build; the grade base's typical
  model, which failed it in 2.x, is within the limit on the 3.1 layout.
* The items of release 2.3 stand, but for the grade final's surviving
  mutant and the view check's failure on the grade base, which the 3.1
  runs no longer show.


Views
-----

The checksums below are ``sha256sum`` of the view files that ``make
signoff-builds`` wrote in a clean clone of commit c8bedca with an empty
build folder. The eight layouts other than the spin's are the same files
as a clean clone of 3fc13b2 wrote. ``make check-release-sums`` compares a
build folder with them, and ``make signoff`` runs it last.

Base:

.. code-block:: text

   54822c6a74bc92c84d75912b0a4a6b945cf0fb69949034965be5a06049ba6e26  feldspar_bf.gds
   fa2fb756f8253dc66b48c75b752559a97ec50294b4bc9fb2f79d78c94fc2e6ca  feldspar_bf.lef
   049cd6a05cdb2096d0d9a776584994a05b34957fe22901a97322f907d7ed7360  feldspar_bf_slow.lib
   8508e0658364caadfd5edc71b04126d281de93495dd492133940c7eaf6337653  feldspar_bf_typ.lib
   1690f574896c80ec9d866bc009d5d77b1881d6d2f99877f201d120f9a06aa25a  feldspar_bf_fast.lib
   94a6b6f88e340d30d842cb4dedacd051a794c4b42719eee0996c78c8981ff7e4  feldspar_bf.v
   f9f2df46f4fff44f513ee50bedcc42cb8e317cd6173a3d141f9550aa5a6ca3b7  feldspar_bf_pg.v
   11d7aa025dea39381b5aadffe85d1482a7b6744ec96a3b190abb3ba0f9ea9491  feldspar_bf_typ.spef
   616c4f19151ef56d6fec6918364b1a75dcd352e33a7518687c08d36784f1ac7d  feldspar_bf_slow.spef
   0fa3ecfe0d4c7f4ad46a2d02bdcf59e054ba4ee6482e53f6c9306072a3711f61  feldspar_bf_fast.spef
   720e05786d96c59e037d50e19ac23326d429fbcf032e7ce2a9b7763fe4b1b598  feldspar_bf_func.sdc
   a77dabb3bdbbfa8a29e6f418963423e9a292e46c792583f92421acec75d77fb8  feldspar_bf_shift.sdc

Final:

.. code-block:: text

   d5308e075c22b8c356bf933189e9956f601ba82bb26837fe4ac11ec1c388a712  feldspar_bf.gds
   bb3b74e5382666875133d3920930d9f4fddfc3fe6a33b4c9672dd88d8632458b  feldspar_bf.lef
   6f455529aaec73a18dc30dc0da1b9d9ef904a232f0a62d759b08f548acb97d1a  feldspar_bf_slow.lib
   74cd67be1acfbd549057f8b2c7c2570d2d98986d01bfe283d973f64fd2c7867e  feldspar_bf_typ.lib
   5425959cf0b59468605a3aab35396500076ca7a385673bf039a49f0228df61f0  feldspar_bf_fast.lib
   49f3d77c1bdb0c064c965522eeea93e93895a1c373ab04e78719537cb842368b  feldspar_bf.v
   3e62ebeeab0d9e27a73f747cdb0adce2693b6d803805023894a21f47cfc42e16  feldspar_bf_pg.v
   eabeaf8bee2f3e1ac0314c3dff0338d629b472d14950133c77a8c660a726c0f1  feldspar_bf_typ.spef
   37a8387f14c470ffe0a84f84e8e16fb157316b00a23a866aa6b550a47a5ef492  feldspar_bf_slow.spef
   5cef2a62d1443fbfeeec1b2e7e6648c8bd47adadc37c81cb4840cc4319d9fdad  feldspar_bf_fast.spef
   30591207a1bc69b6f4373c0745436f5ca83eb7a306fc2032e16f2c6207d275f3  feldspar_bf_func.sdc
   fe42932791ee01e8fd79f92000e5716709f61dd63d104df9ab6b0ef514e02f1e  feldspar_bf_shift.sdc

Base ECO 1:

.. code-block:: text

   75baf9d4acf34ea3e7abaada64b367504a9d9a4f285fbf4944ca49de2ce79354  feldspar_bf.gds
   a55747d43b1311bffe7ea465478a4e01d8e391f2ac29ab239f4576edcb253d6e  feldspar_bf.lef
   908338eafef601ee4407a8d85d5b22bf8f46e6edd5eb486d07a501908a057c13  feldspar_bf_slow.lib
   c8ca8bdfe2d218f5da0aa172d22c55741df77acfe208a37541b8836e89c97782  feldspar_bf_typ.lib
   dd73c390d8cb0423912b84c57953445aaeb6c6c5e05d38ac5fd541cbcea68e86  feldspar_bf_fast.lib
   19503f9a32735990f38b23193b3400d403ab6696e37b0ec7d62332d13a40bdc4  feldspar_bf.v
   0bf916ce38be5d133560753a7bf59f0ecf643d5f721879cb31dbff1e3cf0ef62  feldspar_bf_pg.v
   226247dc62d9d7c22afc842677267cea3d8f4bb3becb09aecf4b6bdb6586bdd8  feldspar_bf_typ.spef
   ef2cba5c5ccbf5708557842a0bddf9875a7c96eed758409a240ed9fdd30d5dd3  feldspar_bf_slow.spef
   c9342eec4647e8e752e96d6027c31127581daed609391d2004ef3de99cd8c030  feldspar_bf_fast.spef
   0d66121bb42ddcc482f5f435922385c48f890d8e1e63c62dd8e6ee449f5dee56  feldspar_bf_func.sdc
   ba88d44e03072e7e219fdb457e992599aa8a4687ed6632ffe00ce44ce0282869  feldspar_bf_shift.sdc

Final ECO 1:

.. code-block:: text

   bd4defb78725b964a23381ab7c2aabac19f86cebff7f7b2f550d2db05f97101e  feldspar_bf.gds
   bb3b74e5382666875133d3920930d9f4fddfc3fe6a33b4c9672dd88d8632458b  feldspar_bf.lef
   a6e8daae35fea70476f4bb41875de5c03dd68c6550d562d1184c3bcbaaacf8e7  feldspar_bf_slow.lib
   b0e7f2f2b6d23ad98a0c3023054dfd8cda6c195146969a98beeed6eb87fa5817  feldspar_bf_typ.lib
   f6779308421162380f2c7d0fc186597eb73e4b9c44703e4f51efd39e35810b74  feldspar_bf_fast.lib
   4771cd00000ca3aae1d62b680c62e7736726bd87f1404bd1195cdd0b7c6faa86  feldspar_bf.v
   829c05b4d23878d1d197afae8df43a614ae56197d0ff59b975b252595ef8ade6  feldspar_bf_pg.v
   9a4e63353ef35f2465536d248edf3c89e7a2a12184b320b582985bd038cbf0e5  feldspar_bf_typ.spef
   3bec298cc8ccb839c65ee839c4fe7cd751a5029480e0fb33719e022dd41cbe67  feldspar_bf_slow.spef
   9f3badef98ad16bf944a7218a0b7c31ee2dba7ac95f0e45244312c27d808d6e1  feldspar_bf_fast.spef
   73357f75c7c7aa5172128b7dbd036713e2299f79e5f28648ef0c00c285b1ad16  feldspar_bf_func.sdc
   c55923d9fd09a062be5c76640100c0adaee0b94cab6edea89d12099a52c6db6b  feldspar_bf_shift.sdc

Grade base:

.. code-block:: text

   7c6e19fca6a819eb363ad35811a1d2251b5227c5d6309a604660f9fe96de3f20  feldspar_bf.gds
   5eb37a5bcf9be96a2fff7b738910be211f41065c3b491bbfea7bfe34321ee0ba  feldspar_bf.lef
   d68842adc1d8dbd74486ff1541cd49da28aa21c6c5c8fe24196d21c725c1ee48  feldspar_bf_slow.lib
   35286543365789c48557c0746b7160433415f5da9366635a71cc94e537de7063  feldspar_bf_typ.lib
   af7cc1834c4d7ad010737bd6cc5d8657ed3720556aabcd0e1ec4d9bd91c2717e  feldspar_bf_fast.lib
   1479a03b1fa939f86a464b83f8dc2ef59d6706729c3f894729ea9d807eb4b0f9  feldspar_bf.v
   0a68be72cea0a9e6f91378b98e5af9668435f1e22578ce5884d401a28e39b616  feldspar_bf_pg.v
   fc2efc4a8d5ee388c7c77c697d927107eee03d344cd75e88607bb054c3428752  feldspar_bf_typ.spef
   2984c81989adfbfec202e2887a2d9d2554a97ca79c23e007d6db1e875ca08b35  feldspar_bf_slow.spef
   c8f2d58b2788f56547be9dea3996cb76915003a1916886afe669c04acec2759f  feldspar_bf_fast.spef
   385df52a47c6133b7d35927d331f006954b95d8eb7b2470f6e8590a2422fbc2b  feldspar_bf_func.sdc
   10ca4ffe1ad6381b1cf4a7e9704aa63a5f2aadc880f951e83c4abab2363531e3  feldspar_bf_shift.sdc

Grade final:

.. code-block:: text

   605be385ab94876cda3a045d37bc91d6551ca964885a2ba5ab83bc375dc8998f  feldspar_bf.gds
   14e0641186391f6caf97d527e302b9b21ffbffca56f0f55492b2d0ba8898e672  feldspar_bf.lef
   ffe0a436b891a2f060ba62ce0171fcea431eca168d45f7c6463a621ca4abc91a  feldspar_bf_slow.lib
   cc688dd041618c290f958171cb433f637f091ed8ad6cee9b34f3c6aef4689706  feldspar_bf_typ.lib
   d97ac98c846ba82a45fecb07cf930e471b65a81aabd187fece0641fe04fbc467  feldspar_bf_fast.lib
   f35c749abeb384ca806f3c43be756f8d5e5c01ac80e3f9b90538ba486565826f  feldspar_bf.v
   ac4a360fdf84a091689b18c13d0f97c01886baba3aa7db5400ca6f52c67b3ad4  feldspar_bf_pg.v
   7ea2d1435061eff4f8a3e3563db4370a83e77c68ac743be72513bdbacdda54eb  feldspar_bf_typ.spef
   7fa51e0ce7c1e7da27818e87f471002c5bac5d28c0c6b3bfba6d966409da84f9  feldspar_bf_slow.spef
   bebeebf723ed19bec15420b1f06f393e660c9470bb7672ffa4370d5ad4c4b77e  feldspar_bf_fast.spef
   2eac175f0041ce9c78fff5185687a2a92af58cc277fa0c694504dec8b47edc4f  feldspar_bf_func.sdc
   579040488bf0403b1bf4afdc6e6cfd6c50405163d2b9348a21b5dacfd08b3153  feldspar_bf_shift.sdc

ECO 2 base:

.. code-block:: text

   5e33932761688d7462615bbdd91670203fdebc88389d071f1ef36e6620d0902a  feldspar_bf.gds
   5eb37a5bcf9be96a2fff7b738910be211f41065c3b491bbfea7bfe34321ee0ba  feldspar_bf.lef
   b3dca085ce58de47624f894f5f80519dd897d314fdb5a735c1f528b1ba21b8b1  feldspar_bf_slow.lib
   9e143e63bf356896fbfdc9c2c8a4a2446a7064028182a4a0b75dcb2af55c9b80  feldspar_bf_typ.lib
   6c46c00ee1015a1fc4fe3baa440243aa50a6a045e2a7c57c52d8222edc91c438  feldspar_bf_fast.lib
   273f3c3ff14ab6bd2b5a41ee2b5d3902a6cf2618c6314ebfb0ddcc36bc0b0992  feldspar_bf.v
   46fc6e53e75eccdb072aff1b1feedbf0a5ecf5f952f3d19cdde18502220e551a  feldspar_bf_pg.v
   8b0eb6caf2566389bdf2cab54722e66288a6bf051df49bcdea5d8ae460c96e14  feldspar_bf_typ.spef
   fb76d02947e05dfe86e68142d8d8b21b26b8570c8e1f6f92416282a01527cc94  feldspar_bf_slow.spef
   851778789d925b8d064af83c192fe1b864738fc296868593c0af478aba44d3c7  feldspar_bf_fast.spef
   385df52a47c6133b7d35927d331f006954b95d8eb7b2470f6e8590a2422fbc2b  feldspar_bf_func.sdc
   10ca4ffe1ad6381b1cf4a7e9704aa63a5f2aadc880f951e83c4abab2363531e3  feldspar_bf_shift.sdc

ECO 2 final:

.. code-block:: text

   4303423352c5e85e3b440a26ef99781e6d98a926cb7ed67b1bfe952b1703812e  feldspar_bf.gds
   14e0641186391f6caf97d527e302b9b21ffbffca56f0f55492b2d0ba8898e672  feldspar_bf.lef
   5e514706e756d5b70494af116f3e8f11a75a447fbe3b6d665b2145c1fd75cfb3  feldspar_bf_slow.lib
   b2e985be6183349c6eeaf12b0419171ad5df441094726007cc0ec68c6c780af7  feldspar_bf_typ.lib
   0982bb6a2f0281d4bd8d1451dd9c21b0aadb435d8f8a0cf52bbc6157ecd29640  feldspar_bf_fast.lib
   7a86a5a96f80943d547434c7a700f16dfa49affd48f195b08c755c8fc965f9eb  feldspar_bf.v
   3b7722ecfcfc7db8937370eb17d36b5c941c2614b4f7f5216809f57967e08e7a  feldspar_bf_pg.v
   5d5a49d51f4683e18e44195046cb352cd39a560a59fdf73b8f2fd2305fc17fb1  feldspar_bf_typ.spef
   298eb9adb911bf4c8620f69b99392eaa6168ea1286462103da7094c8d6267ddf  feldspar_bf_slow.spef
   e9e90d53f5df1c276a1fc28779571022803cee36f1d9484de590d3f0f8df3bc8  feldspar_bf_fast.spef
   2eac175f0041ce9c78fff5185687a2a92af58cc277fa0c694504dec8b47edc4f  feldspar_bf_func.sdc
   579040488bf0403b1bf4afdc6e6cfd6c50405163d2b9348a21b5dacfd08b3153  feldspar_bf_shift.sdc

Spin base:

.. code-block:: text

   53a5a0ea939737b0dc87e39b6520e4285890d4ac209c3cc9dd16a33dbb3ec21b  feldspar_bf.gds
   c6dca0b5e119ef9c93de10fb669db55843d178a45ec05a9dc2df326b6a401c02  feldspar_bf.lef
   15edaa59f3b5d15d52cd272a9110e14dd62009fdf33a094f88c7c8b0af55800c  feldspar_bf_slow.lib
   0dce36af376028aa56c71afe3255153bb312ad96c7b0f72d59e3522a980ba409  feldspar_bf_typ.lib
   b349239845a42f8619336d973f65752ecfef0f237f53e5d2930c182d466eecdc  feldspar_bf_fast.lib
   8f36015f9db3e8100422f1537fbb509b793963146427ed2fae9eac057acef0df  feldspar_bf.v
   e1445034b77a1eb1b4d19915323ddcdbaaa30e867f8ba5aa7dcc40ba14937e5e  feldspar_bf_pg.v
   befe6cddd6d9198131da9f94c8900006ed243ab2e6aa49bbd460fc6812f1f971  feldspar_bf_typ.spef
   44ec3dca8d4fb705f1ee55c01277063760d66ff54d8395b50c609d936581a011  feldspar_bf_slow.spef
   6164c735f344879d1bd49c3e5efe78ce58e725050aadf77015f1e260571bfc3c  feldspar_bf_fast.spef
   94502bdb1e4423b41d897232dee4c7717e048cb6200a74e1bf35f19dcb731610  feldspar_bf_func.sdc
   bdb29558e749255855b9d30fe198ac73cc0e5a3dda26bc12ae28a037e584299b  feldspar_bf_shift.sdc

Spin final:

.. code-block:: text

   0c8651c7d41690989dffb534051d2f05e0c836180d02f4c74b67c4e55ad5cdc5  feldspar_bf.gds
   8cabdedc4469c4861b353ad939fa79732aa3725c8a8a93cf83c127fafea2f80f  feldspar_bf.lef
   2b13ba80492f6d771e14b34bcbf3f876cb849eabdd7237d2c36a0ca3a2d77751  feldspar_bf_slow.lib
   f7e05c46aebf27148be5662c6fd79f5d69c466e6023bd158232cbccc00bc2fa5  feldspar_bf_typ.lib
   18906c0936466636acc29c1ae1676f02f412561c67481c4687fffbf8b2e57f2e  feldspar_bf_fast.lib
   4b4179fecb2ea4952999ec81075d5ea29626b195677f3d3852bbd18aaf7910d8  feldspar_bf.v
   9fd93eb66ff31abc9f5cb26b5b28c1528394cf5e10cc55a3325d77eae423c785  feldspar_bf_pg.v
   fc772ac5da42ea046078f33221a983a41313957a3ccde986b323212a2f4253fd  feldspar_bf_typ.spef
   1beb8608ed7b681828685f7376883fa67bd2b15d14ed49e1101b942649899c88  feldspar_bf_slow.spef
   45986fbffcd15125585e4e8df00c0d5c48ac2b7d9313075b1ca964bac98eb464  feldspar_bf_fast.spef
   4dd2d37a37daed82524b2fe3a6644851488a40a2ced9e591be1b5d4c10041812  feldspar_bf_func.sdc
   f14dc65e6bdf167d4151f0c50d92c362721bf9643b126e9c53dcdf964cbc2d81  feldspar_bf_shift.sdc


Release 3.0
===========

Release 3.0 adds the low-power spin of the 139.264 MHz product, level
``feldspar_bf_lp`` in both revisions (``signoff/feldspar_bf_lp.toml``), in
the same slot, pins and SRAM places as the released 1.x layouts and with
release 1.1's function. The spin's changes stand in ``lp/rtl.patch`` on a
copy of the 1.1 sources: SRAM enables only on an access, a clock tree of
``sg13g2_buf_4`` and ``sg13g2_buf_8``, clock gates on the register file's
``clk`` side, an idle clock stop and spare flops behind a shut gate
(doc/plan.rst). The eight released layouts did not change. The run of
record is 8efac7f (``runs/2026-12-22-release-3.0.rst``).

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS="--release -j 3"`` ran once in a clean clone of
8efac7f with an empty build folder and ended after 85 minutes with exit
status 0. All ten layouts are SIGNOFF PASS (30 passed in base and final,
31 in the other eight), and every own check passed: 0 of 4 and 0 of 5
(base, final, ECO 1), 0 of 6 and 0 of 7 (grade, ECO 2 and the spin). The
run printed its checksum comparisons: the four 1.x builds equal release 1.1
(48 of 48 files), the grade and ECO 2 builds equal release 2.1 (48 of 48),
the eight routed DEFs equal release 2.3's (8 of 8), and release 2.0's grade
views rebuilt from 2546c45 equal release 2.0 (24 of 24). The power window
of every configuration equals its workload run (10 of 10), the SRAM
clock-edge energy check and the idle power check passed, and each refused
its bad input.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, hold (ns)
     - First-beam latency (cycles)
     - Static IR drop
     - Streaming power (mW)
     - Mutants, all
   * - Base, final; ECO 1 base, final; grade and ECO 2
     - as release 2.3, to the last digit
     - 1,126; 1,132 in the grade
     - as release 2.3
     - as release 2.3
     - as release 2.3
   * - Spin base, spin final (7.1806 ns)
     - +0.184, +0.020; +0.633, +0.030
     - 1,126; 1,126
     - 0.143%; 0.138%
     - 81.05; 84.78 (the top's figure, SRAMs counted)
     - 29/30; 29/30 (control 19/20 each)

.. list-table::
   :header-rows: 1

   * - Spin figure
     - Base
     - Final
     - Before: released ECO 1 base, final
   * - Outside the SRAMs (bound 68.2, 72.3 mW)
     - 67.57 mW
     - 71.28 mW
     - 71.90, 75.01 mW
   * - SRAM clock-edge energy counted (limit 11.95 mW)
     - 11.904 mW
     - 11.904 mW
     - 12.367 mW (base)
   * - Idle: enable clear; sample held; enabled, no frame (limit 3.0 mW)
     - 1.247, 1.248, 1.248 mW
     - 1.329, 1.331, 1.331 mW
     - 10.80, -, 10.80; 10.90, -, 10.90 mW
   * - Configuration
     - 3.208 mW
     - 3.264 mW
     - 11.85, 12.01 mW
   * - Clock latency (sign-off, slow)
     - 2.180 ns
     - 2.278 ns
     - 1.573, 1.576 ns
   * - SRAM clock lead on the registers' mean
     - 0.012 to 0.279 ns
     - 0.014 to 0.252 ns
     -

Synthesized cells: 44,319 (spin base) and 46,657 (spin final).

Changes since 2.3
-----------------

* The spin: its configuration, limits (68.2 and 72.3 mW outside the
  SRAMs), patch, extra bench (``tests/lp``), power window, ``make
  sram-energy``, ``make power-states`` and the match check against the
  released layouts.
* CI runs each spin revision's own bench in its own folder (cf47e9c).

Open items
----------

* The tree builder's own skew is 162.7 ps (spin base) and 209.1 ps (spin
  final) against the tree's aim of 0.15 ns; setup and hold are met at
  every corner. A tighter aim gave no gain (``runs/2026-12-22-lp-spin.rst``).
* Two mutants survive in the spin: the idle gate's enable stuck at 1 (no
  change at the ports; ``make check-idle-power`` refuses it by power) and
  ``fft_stage.sv`` line 188, ``position[HALF_BIT:0] != '0`` stuck at 0 in
  ``u_row_fft.u_stage_a.busy``, believed unreachable but not proven.
* The repair-buffer trial was not taken.
* No picture of the release run's layouts was drawn; the committed pictures
  are the development run's, whose figures the release run equals.
* The items of release 2.3 stand.

Routed DEFs
-----------

The eight DEFs of release 2.3 are unchanged (their checksums are below,
under Release 2.3). The spin's:

Spin base:

.. code-block:: text

   8749a53fe6cf6e943a307979d045152f9b94a9487294feed1c3086749d387935  ../final/feldspar_bf.def

Spin final:

.. code-block:: text

   063bf1a1ad63e960e47c4bb69426b95a644bd30c23e12d689990952374cce01c  ../final/feldspar_bf.def

Release 2.3
===========

Release 2.3 hands over the same eight layouts as releases 2.1 and 2.2 and
corrects their power figures. Every power figure up to 2.2 was the average
over the whole ``workload`` run, two thirds of which is the host
configuring the block with ``CTRL.enable`` clear. The power and IR checks
of every configuration now take the run's steady state alone, from the
``clk`` edge that takes the first beam of the first frame to the one that
takes the last sample of the last frame (``power.from_ns`` and
``power.to_ns``). No layout changed: the routed DEFs and the views are those
of releases 1.1 and 2.1. The release commit is 0b4cbf6.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS="--release -j 2"`` ran once in a clean clone of
0b4cbf6 with an empty build folder and ended after 98 minutes with exit
status 0 (``runs/2026-12-22-release-2.3.rst``). After the shared builds it
checked the window of every configuration against its workload run (8 of 8
equal), then ran the four 1.x runs side by side and the four grade and
ECO 2 runs, beside the rebuild of release 2.0's grade views.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off verdict
     - Own checks
   * - Base, final
     - SIGNOFF PASS, 30 passed each
     - 0 of 4 and 0 of 5 failed
   * - Base ECO 1, final ECO 1
     - SIGNOFF PASS, 31 passed each
     - 0 of 4 and 0 of 5 failed
   * - Grade base, grade final
     - SIGNOFF PASS, 31 passed each
     - 0 of 6 and 0 of 7 failed
   * - ECO 2 base, ECO 2 final
     - SIGNOFF PASS, 31 passed each; the reference proof EQUIVALENT in both
     - 0 of 6 and 0 of 7 failed

The run printed its checksum comparisons: the four 1.x builds equal release
1.1 (48 of 48 files), the grade and ECO 2 builds equal release 2.1 (48 of
48), and release 2.0's grade views rebuilt from 2546c45 equal release 2.0
(24 of 24). The views of 2.3 are therefore those of 2.1 and 1.1. Every
routed DEF equals the 2.2 release build's.

No layout changed and the window changes only the power and IR checks, so
the layouts had no new whole development run before this one. Their power
and IR checks ran with the window first (``--only power,ir --record`` at
47692bf), and gave the figures below to the last digit. CI passed on a
clean clone of 6be7265 in 818 s, beside the release run, and of f61101e in
612 s alone.

Targets and results
-------------------

All figures come from the release run. Throughput is 1,024 cycles per frame
and DRC, LVS and antennas are clean in every layout. The power is the
streaming power in the window, and the drop is taken at it.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, hold (ns)
     - First-beam latency (cycles)
     - Static IR drop, worst rail
     - Streaming power, typical (mW)
     - Mutants, all
   * - Base, final (7.1806 ns)
     - +0.323, +0.071; +0.441, +0.097
     - 1,126; 1,126
     - 0.160%; 0.214%
     - 84.40; 87.51
     - 30/30; 30/30
   * - Base ECO 1, final ECO 1
     - +0.322, +0.063; +0.441, +0.097
     - 1,126; 1,126
     - 0.160%; 0.214%
     - 84.41; 87.53
     - 30/30; 30/30
   * - Grade base, grade final (6.1035 ns)
     - +0.396, +0.043; +0.078, +0.060
     - 1,132; 1,132
     - 0.157%; 0.170%
     - 104.08; 108.21
     - 30/30; 29/30
   * - ECO 2 base, ECO 2 final
     - +0.396, +0.044; +0.078, +0.060
     - 1,132; 1,132
     - 0.157%; 0.170%
     - 104.08; 108.21
     - 30/30; 30/30

Every control draw is 20 of 20. The synthesized cell counts are 2.2's.

How the power was measured
--------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - 1.0 to 2.2: whole run
     - 2.3: streaming, in the window
     - Configuration
     - Idle
   * - Base, final
     - 33.03, 34.07 mW (2.2; 33.07 and 34.12 mW in 1.0 and 1.1)
     - 84.40, 87.51 mW
     - 11.84, 12.00 mW
     - 10.79, 10.89 mW
   * - Base ECO 1, final ECO 1
     - 33.04, 34.09 mW (1.1 and 2.2)
     - 84.41, 87.53 mW
     - 11.85, 12.01 mW
     - 10.80, 10.90 mW
   * - Grade base, grade final
     - 41.29, 42.59 mW (2.1, 2.2; 40.23, 41.44 mW in 2.0)
     - 104.08, 108.21 mW
     - 15.78, 15.89 mW
     - 14.52, 14.60 mW
   * - ECO 2 base, ECO 2 final
     - 41.30, 42.59 mW (2.1, 2.2)
     - 104.08, 108.21 mW
     - 15.78, 15.89 mW
     - 14.52, 14.60 mW

Releases 1.0 to 2.2 report sign-off's ``power_mw`` with no window: the
activity of the whole run, from reset through the configuration and the
ten frames to the last register reads, at the typical corner. Their static
drop was taken at that power: 0.09% to 0.12% in 2.2. Release 2.3's figures
are sign-off's ``power_mw`` in the window, about 9,110 ``clk`` cycles of
full-rate streaming, and the drop at that power, 0.157% to 0.214%. The
configuration and idle figures come from ``make power-states``, with the
same analysis, and are not a sign-off figure. The 2.0 grade differs from
2.1 by its layout, which gained spare cells in 2.1. The measurements are in
``runs/2026-12-22-power-window.rst``.

Changes since 2.2
-----------------

* Every configuration's ``[power]`` table holds the window: 186,346.130 to
  251,777.470 ns at 7.1806 ns, and 160,935.012 to 216,524.140 ns at
  6.1035 ns. ``scripts/power_window.py`` derives them from the bench's run
  with a port probe bound beside the block, and ``make
  check-power-window`` compares them with the run of the current sources.
  ``make signoff`` and CI run that check; its bad case sees a window one
  period late refused.
* ``make power-states`` measures configuration, idle and streaming power of
  each layout (``scripts/power_states.py``), and
  ``scripts/power_breakdown.py`` splits the streaming power by group and
  unit.
* The integration notes give the supply budget per layout and state; the
  README gives the streaming power.
* The plan has the recovery plan for a low-power spin (doc/plan.rst, Power
  on the streaming workload), reviewed afresh (doc/design_review.rst).

Open items
----------

* Sign-off's power analysis weighs the SRAMs' pins as if they were
  independent, which puts their streaming power 1.43 mW (139.264 MHz) and
  1.68 mW (grade) below their count edge by edge. The count stands beside
  it (``make sram-energy``), and the integration notes budget with it.
* The configuration and idle figures are the project's, not sign-off's:
  ``make power-states`` reads within 0.5% of sign-off in the window,
  and leaves 0.4% to 0.7% of the pins, the SRAMs' data outputs and the
  registers they load, without activity.
* Only the typical corner and the locked bench's workload were measured;
  glitch power is left out.
* The recovery plan's candidates are not built: the spin takes them, and
  the review's items L7 to L9, L11 and L13 wait for its runs.
* The grade final's survivor, the phase factor's ``product_valid`` without
  reset, changes nothing at the ports and is listed, as in 2.0 to 2.2.
* The final's chain noise at full precision is 5.93 dB below the input's,
  0.07 dB short of the 6 dB budget (``model/README.rst``).
* ``make check-views`` fails at the typical corner on the grade base and the
  ECO 2 base: the timing model asks 11.6 ps more setup on ``haddr[2]``
  than the block.
* The view check compares neither minimum period nor slew limits.
* Sign-off's ``rtl`` check rests part of its points on random cycles rather
  than a proof.
* The bench's known misses are listed in ``tb/README.rst``; the ECO 2
  bench's limits and the grade's ports-only extra bench stand as in 2.2.
* No metal fill and no density run; both are left to the chip.
* The items for the next grade respin stand as in 2.2.

Routed DEFs
-----------

The checksums below are ``sha256sum`` of the routed DEF of each layout in
the release 2.3 run's build folder. ``make check-release-sums`` compares a
build folder with them, so a later release shows that these layouts did
not change.

Base:

.. code-block:: text

   4b336d36aaf53960235e3ebdedb4ae480ee6d3cf30a8873a3d169c31df7ab21a  ../final/feldspar_bf.def

Final:

.. code-block:: text

   78980322162deb1a4be27ed9da5d1441f97d892559fcd71d6104e0754d371632  ../final/feldspar_bf.def

Base ECO 1:

.. code-block:: text

   34b456d075ef3ad53f18915987d93aac7614edbe9098bfb909846403bcc7e047  ../final/feldspar_bf.def

Final ECO 1:

.. code-block:: text

   b54efbf9a5e51abed2af9acb1541dee6c8b9e73e63f6fc8c2a52c6722dd7041b  ../final/feldspar_bf.def

Grade base:

.. code-block:: text

   bff8133bb198fa0bc2e245256d97ad6841788e51e007e7c5e4a9ac31a2318156  ../final/feldspar_bf.def

Grade final:

.. code-block:: text

   02700bd215b72d2831b6a9e8986684515693dd2ef88522c6838f10921c9dfe56  ../final/feldspar_bf.def

ECO 2 base:

.. code-block:: text

   c77c8c3001b4ca46d4a20d933a055b1f3156b22c6c27005efba84283ea783ad1  ../final/feldspar_bf.def

ECO 2 final:

.. code-block:: text

   88ec1764c6720d900f8407996c10d029c096c4cc4b5361886cdf164bf7cf94f9  ../final/feldspar_bf.def

Release 2.2
===========

Release 2.2 hands over the same eight layouts as release 2.1, and signs off
all of them: the 1.0 base and final, their ECO 1 builds, the 163.84 MHz
grade of both revisions with its spare cells, and their ECO 2 builds. No
layout changed. The ECO 2 layouts are now proved against a reference
netlist made from the grade's own synthesis, which settles the ECO 2
final's ``equiv`` item that 2.1 left open. The release commit is 0025d1a.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS="--release -j 3"`` ran once in a clean clone of
0025d1a with an empty build folder and ended after 58 minutes with exit
status 0 (``runs/2026-12-21-release-2.2.rst``). The shared builds took
four minutes, the four 1.x runs 24 minutes side by side, and the grade and
ECO 2 runs 30 minutes, beside the rebuild of release 2.0's grade views.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off verdict
     - Own checks
   * - Base, final
     - SIGNOFF PASS, 30 passed each
     - 0 of 4 and 0 of 5 failed
   * - Base ECO 1, final ECO 1
     - SIGNOFF PASS, 31 passed each
     - 0 of 4 and 0 of 5 failed
   * - Grade base, grade final
     - SIGNOFF PASS, 31 passed each
     - 0 of 6 and 0 of 7 failed
   * - ECO 2 base, ECO 2 final
     - SIGNOFF PASS, 31 passed each; the reference proof EQUIVALENT in both
     - 0 of 6 and 0 of 7 failed

The run printed its own checksum comparisons: the four 1.x builds equal
release 1.1 (48 of 48 files), the grade and ECO 2 builds equal release 2.1
(48 of 48), and release 2.0's grade views rebuilt from 2546c45 equal
release 2.0 (24 of 24). The views of 2.2 are therefore those of 2.1 and
1.1, and their checksums are not repeated here. Every routed DEF equals
the 2.1 release build's.

Each layout had a whole development sign-off run before the release run.
The ECO 2 layouts had theirs at f70d656 with the new reference, both SIGNOFF
PASS (``runs/2026-12-21-eco2-reference.rst``). The other six had theirs
with the same layouts in earlier releases (the table in the release
record).

Targets and results
-------------------

All figures come from the release run. Throughput is 1,024 cycles per frame
and DRC, LVS and antennas are clean in every layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, hold (ns)
     - First-beam latency (cycles)
     - Static IR drop, worst rail
     - Power, typical (mW)
     - Synthesized cells
   * - Base, final (7.1806 ns)
     - +0.323, +0.071; +0.441, +0.097
     - 1,126; 1,126
     - 0.11%; 0.09%
     - 33.03; 34.07
     - 44,293; 46,707
   * - Base ECO 1, final ECO 1
     - +0.322, +0.063; +0.441, +0.097
     - 1,126; 1,126
     - 0.11%; 0.09%
     - 33.04; 34.09
     - 44,308; 46,729
   * - Grade base, grade final (6.1035 ns)
     - +0.396, +0.043; +0.078, +0.060
     - 1,132; 1,132
     - 0.10%; 0.12%
     - 41.29; 42.59
     - 45,200; 47,528
   * - ECO 2 base, ECO 2 final
     - +0.396, +0.044; +0.078, +0.060
     - 1,132; 1,132
     - 0.10%; 0.12%
     - 41.30; 42.59
     - 45,207; 47,535 (the reference)

Changes since 2.1
-----------------

* The reference of both ECO 2 layouts' ``equiv`` is the grade's synthesized
  netlist with the change added by ``flow/eco2_logical.py``, proved equal
  to the patched RTL by ``make equivalence-eco2-reference``, which ``make
  signoff-eco2`` runs before the sign-off run and CI runs with its bad twin
  (doc/plan.rst, Equivalence reference). The ``tool:`` row is gone from
  ``signoff/pending``.
* ``make signoff`` prints the lines of all three checksum comparisons, 2.0's
  among them.
* ``make spares-budget`` refuses a revision outside the grade and fails
  when its script fails.
* The integration notes give the next metal-only change's reach per region,
  from the 2.1 layouts (doc/integration.rst).
* The README is the hand-off's first page. The command table is in
  doc/commands.rst, and the per-release figures are here.

After the release commit, the ECO 2 bench's ``unfocused`` run gained a check
that catches the ECO 2 layouts' surviving mutant under the release bars
(Open items).

Open items
----------

* The ECO 2 layouts each left one sign-off mutant alive under the release
  bars (29 of 30): ``u_cal.input_remaining[3]`` stuck at 1 in the frame's
  sample count, which only the ``enable`` run catches, and that run stands
  in the extra bench, which a release does not count. Release 2.1 had the
  same survivor. The ``unfocused`` run now catches it too, after this
  release's commit: whole release-bar runs of both ECO 2 layouts at 5ba555b
  were SIGNOFF PASS with 30 of 30 (``runs/2026-12-21-release-2.2.rst``).
* The grade final's survivor, the phase factor's ``product_valid`` without
  reset, changes nothing at the ports and is listed, as in 2.0 and 2.1.
* The final's chain noise at full precision is 5.93 dB below the input's,
  0.07 dB short of the 6 dB budget (``model/README.rst``).
* ``make check-views`` fails at the typical corner on the grade base and the
  ECO 2 base: the timing model asks 11.6 ps more setup on ``haddr[2]``
  than the block. Setting the inputs' slew before the model is written left
  the model unchanged, so the model writer does not take it.
* The view check compares neither minimum period nor slew limits.
* Sign-off's ``rtl`` check rests part of its points on random cycles rather
  than a proof (for the grade 835 of 946).
* The bench's known misses are listed in ``tb/README.rst``. The ECO 2 bench
  places its reads and clears around a frame's opening only without
  back-pressure and holds the opening edge only to the interface's bounds.
  The grade's ports-only extra bench cannot see the flag's exact set edge.
* No metal fill and no density run; both are left to the chip.
* For the next grade respin (``runs/2026-12-21-spares-slack.rst``): the
  clock stage left four corner turn SRAMs of the grade final with 0.100 to
  0.162 ns of clock lead, below the 0.2 ns at which the grade's window
  starts; the east island pitch (190 um) exceeds the final's east reach
  (188 um); the global-route repair aims at about 1.23 ns of slew under the
  1.76 ns limit.


Release 2.1
===========

Release 2.1 gives the 163.84 MHz grade of both revisions 96 islands of
spare cells in its base layers, under the grade's names
``feldspar_bf_164-base`` and ``feldspar_bf_164-final``, and adds ECO 2
(``feldspar_bf_eco2-base`` and ``feldspar_bf_eco2-final``), a metal-only
change on those spares that adds ``STATUS.unfocused_frame``. The four 1.x
builds stay as released. Release 2.0's grade stays buildable from its
release commit 2546c45.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS="--release -j 3"`` ran once in a clean clone
at commit 4efe975 with an empty build folder and ended after 96 minutes. It
made the builds that several runs share once, in dependency order, in six
minutes: the 1.x revisions to their views, the source copies, both ECO 1
layouts, both grade revisions and both ECO 2 layouts with their synthesis
references. It then ran the eight sign-off runs four at a time, each with
three threads and its own build and output folders: the four 1.x runs
first, then the two grade revisions and the two ECO 2 layouts as places
came free, and last the rebuild of release 2.0's grade views from a clean
copy of 2546c45 in a build folder of its own. The clone was moved forward
by fast-forward pulls that changed no build input: to 0bcb195 (the own
checks' sub-makes build in their layouts' own folders) before the grade and
ECO 2 runs began, and to c541329 (their figures in ``runs/signoff.csv``)
before those runs reached their ``record`` check.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off verdict
     - Own checks
   * - Base ECO 1
     - SIGNOFF PASS, 31 passed
     - 0 of 4 failed
   * - Final ECO 1
     - SIGNOFF PASS, 31 passed
     - 0 of 5 failed
   * - Base
     - SIGNOFF PASS, 30 passed
     - 0 of 4 failed
   * - Final
     - SIGNOFF PASS, 30 passed
     - 0 of 5 failed
   * - Grade base
     - SIGNOFF PASS, 31 passed
     - scan flush, four-state reset, clock insertion, utilization, drop-in
       match, spare flops: 0 of 6 failed
   * - Grade final
     - SIGNOFF PASS, 31 passed
     - the same and the match with the grade base: 0 of 7 failed
   * - ECO 2 base
     - SIGNOFF PASS, 31 passed
     - the grade's own checks on the ECO layout: 0 of 6 failed
   * - ECO 2 final
     - SIGNOFF FAIL under the release bars, 30 passed, failed: ``equiv``
       (88 registers undecided by the check's prover); open with a
       ``tool:`` row in ``signoff/pending``, and the project's equivalence
       run proves the routed netlist equal to the patched RTL
     - the same and the match with the ECO 2 base: 0 of 7 failed

Release 2.0's grade views rebuilt from 2546c45 equal its checksums (24 of
24 files). The run's closing comparison was called with an empty build
root, a make variable set too late (fixed in 5568336), so the comparisons
of the 1.x builds with 1.1 and of the grade and ECO 2 builds with 2.1 were
run by hand on the run's build folder: 48 of 48 files equal in each. The
figures and the ECO 2 final's equivalence item are in
``runs/2026-12-21-release-2.1.rst``.

Targets and results
-------------------

The grade is a new layout of each revision for ``clk`` at 163.84 MHz, in the
released slot, with ECO 1's flag in its RTL (doc/plan.rst, 163.84 MHz
grade). Its limits scale with the period
(``signoff/feldspar_bf_164.limits.toml``); the others are those of the 1.x
builds (Release 1.1, Targets and results). From
release 2.1 it carries 96 islands of spare cells, and ECO 2 adds
``STATUS.unfocused_frame`` on them in metal and vias alone. The figures
come from the development sign-off runs of the 2.1 layouts (commit
421ec8f, ``runs/2026-12-21-spares.rst``, ``runs/2026-12-21-eco2.rst``);
the ECO 2 final's from the 2.1 release run
(``runs/2026-12-21-release-2.1.rst``). Release 2.0's figures are in
``runs/2026-12-21-release-2.0.rst``. Every layout here is SIGNOFF PASS
except the ECO 2 final, whose sign-off failed one item of ``equiv`` in
this release: the check's prover left 88 multiplier registers undecided.
Release 2.2 signs it off with a new reference netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base
     - Final
     - ECO 2 base
     - ECO 2 final
   * - Throughput, first-beam latency
     - 1,024 cycles per frame, 1,200 cycles
     - 1,024, 1,132
     - 1,024, 1,132
     - 1,024, 1,132
     - 1,024, 1,132
   * - Setup slack, every mode and corner, 183 ps uncertainty
     - 0 ns at 6.1035 ns
     - +0.396 ns
     - +0.078 ns
     - +0.396 ns
     - +0.078 ns
   * - Hold slack, every mode and corner
     - 0 ns
     - +0.043 ns
     - +0.060 ns
     - +0.044 ns
     - +0.060 ns
   * - DRC, LVS, antennas; drop-in with the released slot
     - none; equal
     - none; equal
     - none; equal
     - none; equal
     - none; equal
   * - Metal-only change: cells added, removed, moved, resized; nets rerouted
     - 0; at most 40
     -
     -
     - 0; 26
     - 0; 26
   * - Spare islands; utilization before repair
     - 1% of the cells; outline's 54%
     - 96 (18,289 um2); 51.6%
     - 96; 53.6%
     - 10 spares used in 3 islands
     - 10 spares used in 3 islands
   * - Power on the workload, typical corner
     - none set
     - 41.29 mW
     - 42.59 mW
     - 41.30 mW
     - 42.59 mW

Changes since 2.0
-----------------

* Spare cells: ``flow/spares.tcl``, a stage of the grade's flow between the
  power grid and global placement, places 96 islands of 15 cells by query
  in every region, the SRAM column's corridors and middle gap included,
  with the pitch of each region from its stub budget
  (``flow/spares_budget.tcl``) and a bus zone of alternating ``clk`` and
  ``hclk`` islands below the AHB pins. The spare flops are clocked, reset
  by their domain's reset net and stitched from the start; their gates are
  kept out of repair. ``make check-spares`` checks every spare flop's
  connections.
* The grade's flow limits slew to 1.76 ns, which cured a setup miss of the
  first layout with spares (``runs/2026-12-21-spares.rst``).
* ECO 2: ``STATUS.unfocused_frame`` from the patches in ``eco/eco2/``
  (RTL, bench, model and vectors), the plan script
  ``flow/eco2_plan.py`` and the metal-only stage ``flow/eco2.tcl``, with
  its sign-off configuration ``signoff/feldspar_bf_eco2.toml`` (frozen
  base layers, ports, pins, pin order, outline and clock tree; 0 cells
  added, removed, moved or resized; at most 40 nets rerouted).
* ``make signoff`` makes the shared builds once, in dependency order, and
  then runs the eight sign-off runs four at a time, each in its own
  folders, beside ``make check-release-2.0``, which rebuilds 2.0's grade
  views in a clean copy of 2546c45 and compares them with the checksums of
  release 2.0 below. ``make check-release-sums`` compares the 1.x builds
  with 1.1 and the grade and ECO 2 builds with 2.1.

Views
-----

The checksums below are ``sha256sum`` of the view files of the development
build of the 2.1 grade and its ECO 2 (commit 421ec8f and its sign-off runs,
``runs/2026-12-21-spares.rst`` and ``runs/2026-12-21-eco2.rst``). ``make
check-release-sums`` compares a build folder with them.

Grade base:

.. code-block:: text

   9f23709ccde08503960fb55b17b27725d025fe3a27363ffb7400b834bd355276  feldspar_bf.gds
   8e74f7793491b7503bcbf09da0fb1999b61f041a2c84a0f331a92f1b1f9e0a35  feldspar_bf.lef
   61479ed7181ae18b02c87777e851869425531d829e15c9d5fcd2165531864f70  feldspar_bf_slow.lib
   585b63ba55f19a724898b557cd2ba3e6a49069b67b8a9d432c683f08b83f1365  feldspar_bf_typ.lib
   00c408dd21db3d155504fcac0b4a1dc0ee081da13132f35a17471a51667763dc  feldspar_bf_fast.lib
   fe48dd1a3605d5d687c46ba81e81efe80e2601d49bb4244a2e93c3f8f045300e  feldspar_bf.v
   556fcc68c75051ef684182986835621ebde02f4ebbbccdd896851705a355d9a2  feldspar_bf_pg.v
   21dec3a7e408a48153fb06d983de4428fb0e21ada94aab8ad7e39e2e410ecad9  feldspar_bf_typ.spef
   0a6ce807b00307692a72ac602c9266e432a2f6dbcb522e135f32dad2df22ea04  feldspar_bf_slow.spef
   cef37985626f4d330f66a09bff741e06a95ee5fb70dad2f62400178f33e08bd2  feldspar_bf_fast.spef
   d1d3c700c839fc4e3a24ef68c93dd2c786c3ef4c1e1aea7cd55518704cd10412  feldspar_bf_func.sdc
   b549314ddca3c8f6c6b5395053d66cc4748e46daefb3aeeaaedd51871ce60597  feldspar_bf_shift.sdc

Grade final:

.. code-block:: text

   e1568873d7273f3b7cfe32e979f27b525ab0129b6ab8f02bbf13195d641cea04  feldspar_bf.gds
   bf46b611da865af5a54813cd6200d96e7defa6486210c0169f7103d59cbbe5dd  feldspar_bf.lef
   d545075ad547000617af39ca38fbc8da69198338aac5728c99006516057a4b20  feldspar_bf_slow.lib
   c456d6c3590fa78dc398272e164525d2f8908f46141ca4602881d330e9e8eb5a  feldspar_bf_typ.lib
   f83b4b94ffbd5d55ec26d3703d7fc933ce09198ebef628b8149a426c5bfe8b85  feldspar_bf_fast.lib
   13ebc117e8407c607df5dd6c44417d187b2852b8957b86cb8a716e09db785ccd  feldspar_bf.v
   92b79bd28796f2546d2ef3b48dd2b228fcef54ee8f9d5d3aaf42acedd91d6797  feldspar_bf_pg.v
   dbc24c5f1b685aba9b2781e6f76fc61cb5b4db58a730a1645de03df81b0dbca3  feldspar_bf_typ.spef
   bf40d204db52f21c9a57bdb2ec7c8cebe6e17c9c0070a5ff18a91d47686ea2d0  feldspar_bf_slow.spef
   1b1f684cd4b03b8bf0759e6c1659f0faef98091715868c0129bbb56e33949d6e  feldspar_bf_fast.spef
   2624ce194587c39b2c9c0c9ee17334315fd6516e05c56f46db4858e5c9605cb7  feldspar_bf_func.sdc
   eb16ff73e45891a1f5f31f7ff030cab5e09cedcfcb16725db1b48e217867bdc5  feldspar_bf_shift.sdc

ECO 2 base:

.. code-block:: text

   747249c1fc5b32efa98f196456d1c9c7d2521d9d0370868ae8a470656a7a1486  feldspar_bf.gds
   8e74f7793491b7503bcbf09da0fb1999b61f041a2c84a0f331a92f1b1f9e0a35  feldspar_bf.lef
   57d8fe3004f5e043d2a200c374a49981d8f2370054a801cf6d15e83350731c07  feldspar_bf_slow.lib
   d6a4285fb1852af5914044398507139e4cbcc76a099ee24477020ec91d4a86eb  feldspar_bf_typ.lib
   f408f0e6288143641e28d076cb82032a20e822284ca244b268fd302d5b2d6c87  feldspar_bf_fast.lib
   58bfab3aff0b90b49528219e1f9c02602ddb87fcdb4a4752b312fb9bfcc09146  feldspar_bf.v
   a40b728324964edd19cdb2ba87d3f367333573707c714b03a84a129deb600e04  feldspar_bf_pg.v
   4cb0149be95cb4ae2fe7a690fa77369b96530767def03880f6b2706d5115f6d0  feldspar_bf_typ.spef
   d0cd790d345ff36d3d630feb1dd18a9a9a96d0e8fae7f8dec0753cd6bd2b61d2  feldspar_bf_slow.spef
   c5347c5b61a0312123fe6bdb89f3c0baef1e946dc52bddc1559a85ca119a4ce7  feldspar_bf_fast.spef
   346b9a88cc89a4ba0cfbda9ccdcc1e3124af5c74efc4383a0870c2dcbfbf1781  feldspar_bf_func.sdc
   fbc6464e1711dbda87d48972caef3ff935f180f83666fe10127ef0b7713e0967  feldspar_bf_shift.sdc

ECO 2 final:

.. code-block:: text

   2d51121a1dfe4220bf40548cfa4be3b7ba4a79706982e8c37e8436e17e4ef31f  feldspar_bf.gds
   bf46b611da865af5a54813cd6200d96e7defa6486210c0169f7103d59cbbe5dd  feldspar_bf.lef
   5b1677698e9bd01e26c323056e25d6c3ded54b0257d2be82c29e6bdef6ea10b2  feldspar_bf_slow.lib
   e65562f2276b4544e738ac0d4eab8a0c2204a09b1f27c3c8742c44e58f6adcaf  feldspar_bf_typ.lib
   b96b69bdc4f6e557214b084607eb6307171e6cca2d3189f9261176393622fb7d  feldspar_bf_fast.lib
   d0cdd4c26465e77b5b7e42ba7afd775fe55711035ea659520250f76506bbb77c  feldspar_bf.v
   589000e9a3a6abef4c1fc59520a7bb142eee03054266c7852af5b7c5eeaad394  feldspar_bf_pg.v
   457a1bdfdc1bf56ff0ab96bbb77d5fcc458918ab03cb82b91fc117153deb3b71  feldspar_bf_typ.spef
   e820d4fbccaa8c9ef69c588df31c4c94862fe79293bc2a6e77978be206aa73eb  feldspar_bf_slow.spef
   659671dfe96a311eb0fb867372e07e7791e122a60e0ef773364da4aefc502bd5  feldspar_bf_fast.spef
   2caef1fcd87e298a9d3eec695a2da4f0fd20f9ea68042440724057f165666b43  feldspar_bf_func.sdc
   040a0f9e93d707aaaba3c46cbca1e5efc33729e4c90167423f9f006fa0b0669c  feldspar_bf_shift.sdc


Release 2.0
===========

Release 2.0 adds the 163.84 MHz grade of both revisions
(``feldspar_bf_164-base`` and ``feldspar_bf_164-final``), a new layout of
each revision in its released slot with ``STATUS.calibration_saturation``
in the RTL, to the four 1.x builds, which stay as released. The release
commit is 2546c45. The release run rebuilt all six layouts from synthesis
in a clean checkout and signed each off under the release bars. The 1.x
builds are unchanged: their routed DEFs equal 1.0's byte for byte (base
``4b336d36...``, final ``78980322...``), and all 48 view files of the four
1.x builds, GDS included, equal the checksums of release 1.1 below.
That comparison, ``make check-release-sums``, was added after the release
commit and ran on the release run's build folder; ``make signoff`` now
ends with it. The grade's routed DEFs and GDS equal those
of the development sign-off runs (layouts of commit d96ff2e).

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--release`` ran once in a clean checkout of the
release commit, with the build folder empty. It builds and signs off both
ECOs and both revisions as in 1.1, then each grade revision (the released
layout of the same revision, which the drop-in check reads, the grade's
flow to GDS, the views, one whole sign-off run of
``signoff/feldspar_bf_164.toml`` under the release bars, and the project's
own checks). It ended with ``Sign-off: 0 of 6 layouts failed`` after
141 minutes.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off verdict
     - Own checks
   * - Base ECO 1
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization: 0 of 4 failed
   * - Final ECO 1
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - the same and the match with the base ECO: 0 of 5 failed
   * - Base
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization: 0 of 4 failed
   * - Final
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
     - the same and the match with the base: 0 of 5 failed
   * - Grade base
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization, drop-in
       match with the released base: 0 of 5 failed
   * - Grade final
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - the same and the match with the grade base: 0 of 6 failed

The figures of each run are in ``runs/2026-12-21-release-2.0.rst``.

Changes since 1.1
-----------------

* The grade: a pipeline deeper by six cycles behind the macro
  ``FELDSPAR_164`` (the corner turn's bank select, the premultiplier's and
  twiddles' input stages, a phase factor stage and one more calibration
  delay), first beam after 1,132 cycles, and the flag in RTL on ECO 1's
  edges (doc/plan.rst, doc/interface.rst). Its constraints
  (``constraints/func_164.sdc``, ``shift_164.sdc``), flow settings
  (``flow/grade_164.tcl``), sign-off configuration with the locked limits
  of the grade, and a [frozen] table against the released layout.
* Settings that every configuration shares moved to
  ``signoff/feldspar_bf.shared.toml``. The 1.x configurations read the same
  settings as before.
* The grade's own bench (``tests/grade164``) checks the flag's set and
  clear edges, the latency, frame boundaries under back-pressure and
  racing register writes. Its ports-only form is an extra bench of the
  grade's sign-off, which counts it for mutants and coverage but not under
  the release bars; it landed after the release commit and caught no
  mutant that the main bench misses.
* ``make ci`` runs the grade's two revisions through placement with
  equivalence and early sign-off, and the 1.x and ECO sources.

Views
-----

The views stand in ``build/<build>/views`` after ``make views REV=<build>``
(``164-base`` or ``164-final`` for the grade); doc/integration.rst describes
them. The checksums below are ``sha256sum`` of the files that the release
run wrote, and equal those of the development build of the same layouts.
The 1.x builds' checksums are those of release 1.1, and ``make
check-release-sums`` compares a build folder with them.

Grade base:

.. code-block:: text

   40b1a27b8839b0a1d46c27b569323ddf8adb52137242130b52f8a0eaf4f894d5  feldspar_bf.gds
   75964f808896a80e64d59385f41ad531ba12ce00038878aa202a38910efb9368  feldspar_bf.lef
   55dbf02ed7d2676e7e2244485d91f4a8182ed91e5b721cbf4682c78c05ecee0e  feldspar_bf_slow.lib
   ba0c6b502fb44e74e830278c3b302eb45f708ebd6f4456ce4bbc3e15bee4aebe  feldspar_bf_typ.lib
   ec85fae709b0127c74ed2d06fd66d521e3860f19a35693c5ecf063a9d51f43a3  feldspar_bf_fast.lib
   d6a46d1b2039f9ba8a2e61ad046fd91968ab00a14d91b892f8cf6a94ef29730b  feldspar_bf.v
   de952071198ecdfcffcee8ec383210644c62020350be1bbf84a60a0d7bd02063  feldspar_bf_pg.v
   289c4cfc27ab742928d229e5cd44fba3874a305a25ea303b3c4122783fa6b406  feldspar_bf_typ.spef
   55371d1706a2721982b61a6329aa226290dc65e7cc9b5b433b1ec7feaf1c708e  feldspar_bf_slow.spef
   2a51c485eb2667176948e2f0d37fceb5724b60a294cfab9bb6656b984de2a8b0  feldspar_bf_fast.spef
   5bd07a8facb79318057b8dbd77a32d2568cf29fca75e0f49dcf7c4f30b8110d7  feldspar_bf_func.sdc
   8062d0907b81a6793a18f7501aa0b9bd951fde5bc619a1f84d32e509bb816c06  feldspar_bf_shift.sdc

Grade final:

.. code-block:: text

   41339822c7610cb10fb39c319c93b1aad56d9637193f5a535de0d9f3a5d0abf8  feldspar_bf.gds
   c5608900d7a77c38447d4bd2128fb1f9c51b9b3166f3aa557bd194df86b7fa61  feldspar_bf.lef
   05a4669871014676e43daf157133e1f468a12da653e435cfc25612a2d0ff2f35  feldspar_bf_slow.lib
   45af54bcff70273c0bf51dc675607f0e351807e250fd88fc96a15f5b191d11a1  feldspar_bf_typ.lib
   20ed7f71d01f698730835c38a978a0cfd0162a3d4220e88042183853d6cf2153  feldspar_bf_fast.lib
   b6d9236479a319686a439436261f4ea1be47261a03d5c6273fa596bee95106b8  feldspar_bf.v
   386e4ff907574ad2c34ee8b4b939fdf8add0a5824c554e6d469afe1cdbe3bbf0  feldspar_bf_pg.v
   299ab327bd4b59e817d6d81a7f68922233579a16ae182982198f7dbd4b666683  feldspar_bf_typ.spef
   65b06b7a99cc9609ea41ac13dc55d7e534de9a44858f33f939c43c310139ec29  feldspar_bf_slow.spef
   83e3a8a5be5da73c5763a78c9255914ffeadccea3788b6e6942b8ca26d184289  feldspar_bf_fast.spef
   9ffde544a1d9bfb11baa520e97bc9aa10db7e5457f7eae0cae014af5ea99a554  feldspar_bf_func.sdc
   a9b49f817b5342271988253c497a03845bb4e196c92a7118a946a8dad7c7f52a  feldspar_bf_shift.sdc

Open items
----------

* ``make check-views REV=164-base`` fails at the typical corner: the timing
  model asks 11.6 ps more setup on ``haddr[2]`` than the block's own
  timing, beyond the check's limit of 10 ps or 2%, and up to 14 ps on other
  ``haddr`` ports. The model writer times each input with the other inputs
  at their slew limit, and the ``haddr`` inputs share gates, so the error
  is on the safe side (``runs/2026-12-21-grade-signoff.rst``). The final
  passes (largest difference 10.3 ps, 1.0%, slow corner).
* The grade final's sign-off mutants: 29 of 30 caught, 20 of 20 in control
  logic. The survivor is the phase factor's ``product_valid`` without its
  reset, which the two-flop reset synchronizer masks at the ports. Neither
  the grade's own bench nor its ports-only form catches it.
* The grade's own bench reads the flag's register flop to judge the exact
  set edge. Its ports-only form, which sign-off runs, judges the flag by
  ``STATUS`` reads and so does not see that edge (``tests/grade164/README.rst``).
* Carried from 1.1: the final's chain noise misses the plan's 6 dB budget
  by 0.07 dB; the sign-off's RTL check rests 835 to 971 compare points on
  random simulation; the views' read-back check compares neither minimum
  period nor slew limits.
* Not run: metal fill and the density rules, which are left to the chip.
  The kit's stricter antenna deck ran on the 1.0 and the grade GDS
  (``runs/2026-12-21-grade-signoff.rst``), not on the ECO GDS.

Release 1.1
===========

Release 1.1 adds ECO 1, the calibration saturation flag
(``STATUS.calibration_saturation``, doc/interface.rst), to both revisions as
a change on each released layout, and hands the four builds to chip
integration. The release commit is 3382a7f. The 1.0 layouts are unchanged:
the release run rebuilt both routed DEFs byte for byte (base ``4b336d36...``,
final ``78980322...``), and the GDS files it merged equal the time-stamp-free
ones of ``runs/2026-12-21-gds-timestamps.rst``. The base ECO's routed DEF
equals the one of the sign-off runs at commit 4a7c8a9.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--release`` ran once in a clean checkout of the
release commit, with the build folder empty. It builds and signs off each
ECO (the released layout, the ECO stage, the views, one whole sign-off run of
``signoff/feldspar_bf_eco1.toml`` under the release bars and the project's own
checks on the ECO layout) and then each revision as in 1.0. It ended with
``Sign-off: 0 of 4 layouts failed`` after 95 minutes.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off verdict
     - Own checks
     - Record
   * - Base ECO 1
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization: 0 of 4 failed
     - ``runs/2026-12-21-eco1.rst``
   * - Final ECO 1
     - SIGNOFF PASS, 31 passed, not applicable: rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization, match with the base ECO: 0 of 5 failed
     - ``runs/2026-12-21-eco1.rst``
   * - Base
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization: 0 of 4 failed
     - ``runs/2026-12-20-release.rst`` (layout)
   * - Final
     - SIGNOFF PASS, 30 passed, not applicable: frozen, rebuilt, levels, faults
     - scan flush, four-state reset, clock insertion, utilization, match with the base: 0 of 5 failed
     - ``runs/2026-12-20-signoff-final.rst`` (layout)

Targets and results
-------------------

Each figure names its run and commit. The sign-off figures of the 1.0
revisions come from the release runs of commit 48f8454 (Release 1.0,
``runs/signoff.csv``), whose layouts equal those of the earlier sign-off
runs (``runs/2026-12-20-signoff.rst`` for the base at 9956b7e,
``runs/2026-12-20-final-first-route.rst`` for the final at 7a78801) and are
unchanged since. The ECO 1 figures come from the sign-off runs of commit
4a7c8a9 and the release runs of commit 3382a7f, which gave the same
figures (``runs/2026-12-21-eco1.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base
     - Final
     - Base ECO 1
     - Final ECO 1
     - Run, commit
   * - Throughput
     - 1,024 cycles per frame
     - 1,024
     - 1,024
     - 1,024
     - 1,024
     - Bench run ``test=workload`` in sign-off, 48f8454 and 4a7c8a9
   * - First-beam latency without back-pressure
     - 1,200 cycles
     - 1,126
     - 1,126
     - 1,126
     - 1,126
     - Every bench run without back-pressure, 48f8454 and 4a7c8a9
   * - Chain noise for a full-scale focused point target, ahead of the
       output rounding
     - 6 dB below the 12-bit input's
     - 6.05 dB below (meets by 0.05 dB)
     - 5.93 dB below (misses by 0.07 dB, open)
     - as the base
     - as the final
     - ``python3 model/error_budget.py``, cc2479d
   * - Setup slack, every mode and corner, 5% OCV (worst: ``func``, slow)
     - 0 ns
     - +0.323 ns
     - +0.441 ns
     - +0.322 ns
     - +0.441 ns
     - Sign-off, 48f8454 and 4a7c8a9
   * - Hold slack, every mode and corner (worst: ``shift``, fast)
     - 0 ns
     - +0.071 ns
     - +0.097 ns
     - +0.063 ns
     - +0.097 ns
     - Sign-off, 48f8454 and 4a7c8a9
   * - Port budgets (sample 4.67 ns, beam 2.87 ns, AHB-Lite 10 ns)
     - met from the clock at the registers
     - met
     - met
     - met
     - met
     - Sign-off, 48f8454 and 4a7c8a9
   * - Clock insertion delay, slow corner
     - 3.0 ns
     - ``clk`` 1.761 ns, ``hclk`` 0.731 ns
     - ``clk`` 1.812 ns, ``hclk`` 0.751 ns
     - ``clk`` 1.761 ns, ``hclk`` 0.731 ns
     - ``clk`` 1.813 ns, ``hclk`` 0.751 ns
     - ``make check-clock-latency``, 48f8454; ``make checks-eco1``, 3382a7f
   * - Static IR drop per rail
     - 3% (shared with the chip's grid)
     - ``VDD`` 0.11%, ``VSS`` 0.09%
     - ``VDD`` 0.07%, ``VSS`` 0.09%
     - 0.11% (worst rail)
     - 0.09% (worst rail)
     - Sign-off, 48f8454 and 4a7c8a9
   * - DRC, LVS, antennas, router markers
     - none
     - none
     - none
     - none
     - none
     - Sign-off, 48f8454 and 4a7c8a9
   * - Outline, fixed at RTL freeze (01150ae)
     - 3:2; 50% with the base netlist, about 54% with the final's
     - die 1,884.96 by 1,258.74 um, core 1,865.76 by 1,243.62 um, 49.2%
     - the same outline, pins and SRAMs (``make check-match``), 51.3%
     - outline, pins, pin order and placement of the base (frozen check)
     - outline, pins, pin order and placement of the final (frozen check)
     - ``make check-utilization``, ``make check-match``, 48f8454; frozen check, 4a7c8a9
   * - Cells
     - about 30,000 in the base (estimate), about 8% more in the final
     - 44,293 synthesized at ``ZONES`` = 32
     - 46,707 (5.4% more)
     - 9 added, 0 moved, 33 nets rerouted (bounds 12, 0, 40)
     - 10 added, 0 moved, 27 nets rerouted
     - Sign-off, 48f8454 and 4a7c8a9
   * - Power on the workload, typical corner
     - none set
     - 33.07 mW
     - 34.12 mW
     - 33.04 mW
     - 34.09 mW
     - Sign-off, 48f8454 and 4a7c8a9

Cell counts are estimates in the specification. The two transforms hold about
half of the cells, and the count stays above the estimate at the smallest
accepted zone table (``runs/2026-12-20-placement-zones-32.rst``). The final's
added logic is smaller than the estimate, so its utilization in the frozen
outline is 51.3% rather than about 54% (doc/plan.rst, Floorplan).

Changes since 1.0
-----------------

* ECO 1 on both layouts (``runs/2026-12-21-eco1.rst``, doc/plan.rst): 9 cells
  in the base and 10 in the final, in free fill sites, no cell moved, 33 and
  27 nets routed again, outline, pins, pin order and placement frozen.
* The testbench makes three tests exact (the two-flop release of ``rst_n``,
  a ``frame_error`` clear racing an error, and the final's torn word), and the
  mutant that 1.0 left is caught in both revisions (tb/README.rst).
* The timing models time a gate's inputs one at a time, as the sign-off
  timer does, so the final's models now agree with the block's timing
  (``runs/2026-12-21-liberty-joint-inputs.rst``).
* The GDS is written without time stamps, so a rebuild reproduces its
  checksum (``runs/2026-12-21-gds-timestamps.rst``).
* The four-state check reads ``STATUS`` after the resets.

Views
-----

The views stand in ``build/<build>/views`` after ``make views REV=<revision>``
or ``make views-eco1 REV=<revision>``; doc/integration.rst describes them.
The checksums below are ``sha256sum`` of the files that the release run
wrote. Each covers the file as written. The GDS now holds no date, so a
rebuild gives the same checksum. The LEF of an ECO build equals its
release's, except the final ECO's ``scan_en`` pin, whose antenna figures
count the ECO's new buffer on that port.

Base ECO 1:

.. code-block:: text

   8cc4ed4abeb0bb97717b0d95c59889c593b609fa5b24d5855afca43844000ba3  feldspar_bf.gds
   5ab2ff4b04b5364eb37ec258e971cda97161a313abd73b8c6fa1539763b05788  feldspar_bf.lef
   bc985942805dd63561652936e82e52de8dd611900d498a8d92d178a29511aa56  feldspar_bf_slow.lib
   29380b003c49cd634104c1981919f6eb02d796b2bbfb38b5481ab851fd8eec4b  feldspar_bf_typ.lib
   276a2b245c785e7277a3dc71d6eaa56e79254970f7d9298a418b68fe3d4a3622  feldspar_bf_fast.lib
   dee6e7f4dfd4b36f13de02c78d6e1648b7759d1ecad018963f40a01de94d0ce6  feldspar_bf.v
   edd003e9e9921228cde9fcb216bb128b76ede9c00997a9b6ef68eed6d440264e  feldspar_bf_pg.v
   8426a48877fa85113465c8485e54272350f83ffbe599416d8f7c48967f16db61  feldspar_bf_typ.spef
   849228e94e10e63d61c43132c2362f6aaa48fa67c96b16e33429e05c9c7f51b3  feldspar_bf_slow.spef
   81d9d51ce97563dbb1a14b4f934cd9a49fea62dd8ae169f90b2b113835b845bc  feldspar_bf_fast.spef
   16dd5630cd5e5ee438ac7cdc062da6eec655d7e1f8d7b6fc8406f28862e9d80b  feldspar_bf_func.sdc
   880a402cb0544ece5702163726aee6757db88b954699176eec967776046f120d  feldspar_bf_shift.sdc

Final ECO 1:

.. code-block:: text

   9f0d86693e3a97d9c1acf58584c924127c1c490cb3145199ada72126d7383adb  feldspar_bf.gds
   d67d36977d0a83f275e5bde52cb23f7cbed01b63fbfa67af169be286d42a4c93  feldspar_bf.lef
   b02e741812335583f90363e18a1a1dc70669eff9fd512a5327e02b87f674f7ab  feldspar_bf_slow.lib
   0111659bad304174730d4eeeadbacc1655b898071b44787f73f8ffc1b523cdca  feldspar_bf_typ.lib
   4f4cd40b5802a5504e43603ab7c8c18396de777c1fe7890751d8443eaf3d7667  feldspar_bf_fast.lib
   a108890594989822e6fe833cd6a9f12dd90362200aa71e6c43bebbea9e75b2c6  feldspar_bf.v
   89dd673381a14be0c70dfc12f7cce0db8559a697cb20c74237b88f866d1eba4d  feldspar_bf_pg.v
   323425b7dbd0c4acbb114558ea69f25974e537803a65e4ddd8f18b79b306f1af  feldspar_bf_typ.spef
   3e675a80f6d0c3c0c51f26063c3ed2a478f825fbfabea9d041f36708b63a14db  feldspar_bf_slow.spef
   c99505afcf3fa3ffea78a97019a7b10db81bae003b41873148007da267067790  feldspar_bf_fast.spef
   6816bca133a6f8014f640d4a1d021f9eacde866e1e897329b14624a2f038ddb6  feldspar_bf_func.sdc
   9d5e9e0fb2c9fa8e9c2c68543e416e7593a8ffbdee0e735925de25c9b7e110d5  feldspar_bf_shift.sdc

Base:

.. code-block:: text

   59996a431cf9f5a176437c4e4502bbff5ff3dca97e9197aa5b161cffcea99d2f  feldspar_bf.gds
   5ab2ff4b04b5364eb37ec258e971cda97161a313abd73b8c6fa1539763b05788  feldspar_bf.lef
   2e59252461b21344c4cdf61502649d274a2587cab453cfb7209e468237bdaec4  feldspar_bf_slow.lib
   7d204b54529ea43938f8d3bcb6bfc74c2328192db11a83100eea42b754608cec  feldspar_bf_typ.lib
   25c1de1886e3bc151c85da6ad12ac5359b10a88e471ec106e6e1c878db5b3de3  feldspar_bf_fast.lib
   65837980307f224f9b43e9eab493a5ca5e00e5fca4c094b67f42f4ca7307e387  feldspar_bf.v
   51d65bcc281ab20077f4e0c0d6b675c3206ee8d9a34796e28c27838bd48c96e5  feldspar_bf_pg.v
   0902d007d1c0820a7af1281eb04878c89d9b67ead8d3bf7a70a1d7a4cff2c7a8  feldspar_bf_typ.spef
   de26783141d3f9cef704efdd6d162ed105fa935d5236c0dcf467ececc516a986  feldspar_bf_slow.spef
   9a69e244c52cb867d3ee37d89e9bd29ada8e3e1ad8a335e9f04cfd8862edad44  feldspar_bf_fast.spef
   16dd5630cd5e5ee438ac7cdc062da6eec655d7e1f8d7b6fc8406f28862e9d80b  feldspar_bf_func.sdc
   880a402cb0544ece5702163726aee6757db88b954699176eec967776046f120d  feldspar_bf_shift.sdc

Final:

.. code-block:: text

   976e6a128719e9ed3a15fa05321beb96133df716cc27b5b56dd99ff2083315b8  feldspar_bf.gds
   21556a00f4f3004d995b7010b596f95850c8c94af929ebf3d629f387f0fc352d  feldspar_bf.lef
   6f23c8324f3ebdfcb506b855b55b25a5e901ec7a5c1e5aeac483cf1d1b77b380  feldspar_bf_slow.lib
   8718312465ded7283457124a1eb2897a53d06aa515e0ae15b087b81e4ec589f3  feldspar_bf_typ.lib
   02a337ecc2fbbbfe0bbec5dcc834631dd84a6ec62c557644695de191746f9424  feldspar_bf_fast.lib
   7bb88429de72d17dad181096a90c83727c0e560875603de48b33226da9fa62f7  feldspar_bf.v
   889974e680a56a3c3b19ba35cd0ab65f0eaf55f35fbbfe319f339bc445ff3315  feldspar_bf_pg.v
   2163fafb71f8896ed923bbcf8fcb7973c84d74735154abb00962ea7addefd0f4  feldspar_bf_typ.spef
   3a8ecc6039ed3ca9ce008e3705634e4d21d0a74b754484a10a50fb8889285bfe  feldspar_bf_slow.spef
   2027600df9ceebba031dd177660fb887d0db06115f9772d003bfe1b3377ca6b3  feldspar_bf_fast.spef
   353b9a1173998beb4644ef1b181661fbc43baaac143716876dec0d57db7064af  feldspar_bf_func.sdc
   0123769d1fec55009e4c011ce3bbdaf45edad8509ec3eaa745e180a85de18310  feldspar_bf_shift.sdc


Open items
----------

* The final revision's chain noise at full precision is 5.93 dB below the
  12-bit input's at a gain phase of 0.7 rad, 0.07 dB short of the plan's 6 dB
  budget (doc/plan.rst). ECO 1 changes nothing in the arithmetic.
* The sign-off's RTL check rests 864 and 867 (base ECO and base) and 971
  (final and final ECO) compare points on random simulation rather than a
  proof; the equivalence checker proves the stitched netlists and both ECO
  netlists equal to their RTL.
* The bench's known misses are in ``tb/README.rst``: the exact tests rest on
  the access timing that interface.rst states, a torn word can vanish in the
  block exponent, zone and bin writes are not raced, and the ECO bench holds
  the flag's setting edge only to the interface's bounds.
* The read-back check of the views compares neither the minimum period nor
  slew limits.
* Not run: metal fill and the density rules, which are left to the chip.
  The kit's stricter antenna deck ran on the 1.0 GDS only.

Release 1.0
===========

Release 1.0 hands both revisions of ``feldspar_bf`` to chip integration. The
release commit is 48f8454. The base revision ships if the
approval of the final's phase-calibration procedure slips; otherwise the
final does. Both are signed off.

Sign-off runs
-------------

Each revision was built and signed off in a clean checkout of the release
commit, with the build folder empty, by ``make signoff REV=<revision>
SIGNOFF_ARGS=--release``. That rebuilds the layout from synthesis to GDS, writes
the views, runs ``signoff run signoff/feldspar_bf.toml -D rev=<revision>
--release`` (the whole sign-off under the release bars, with nothing open)
and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off verdict
     - Own checks
     - Record
   * - Final
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - scan flush, four-state reset, clock insertion, utilization, match
       with the base: 0 of 5 failed
     - ``runs/2026-12-20-signoff-final.rst``
   * - Base
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - scan flush, four-state reset, clock insertion, utilization:
       0 of 4 failed
     - ``runs/2026-12-20-release.rst``

The routed DEF of each revision equals, byte for byte, the one that the
earlier sign-off runs judged (base: commit 9956b7e; final: commit 7a78801).
``make ci`` (through ``.ci/run``) passed on a clean checkout of the release
commit in 21 minutes, beside the base's release run.

Views
-----

The views stand in ``build/<revision>/views`` after ``make views
REV=<revision>``; doc/integration.rst describes them. The checksums below are
``sha256sum`` of the files that the release runs wrote. The 1.0 GDS held the
time of its merge, so no rebuild gives its checksum again; the shapes are
those of the 1.1 GDS (``runs/2026-12-21-gds-timestamps.rst``).

Base:

.. code-block:: text

   48917e86b1435d6015ca828df6c320e23158a0233c87c4adedb44d148d2680aa  feldspar_bf.gds
   5ab2ff4b04b5364eb37ec258e971cda97161a313abd73b8c6fa1539763b05788  feldspar_bf.lef
   a65658ee23a298716b6e3bc768c661798711ebf6d3d67e6c96653552d6eb4ac9  feldspar_bf_slow.lib
   3b49d43bdb11e1060c3116d008c60ed6247748859f22d5af80a2f5b66fc3727d  feldspar_bf_typ.lib
   5c92130ba0c09e380734b4e45e934afd345829c1b073f64718c34017ad3652d5  feldspar_bf_fast.lib
   65837980307f224f9b43e9eab493a5ca5e00e5fca4c094b67f42f4ca7307e387  feldspar_bf.v
   51d65bcc281ab20077f4e0c0d6b675c3206ee8d9a34796e28c27838bd48c96e5  feldspar_bf_pg.v
   0902d007d1c0820a7af1281eb04878c89d9b67ead8d3bf7a70a1d7a4cff2c7a8  feldspar_bf_typ.spef
   de26783141d3f9cef704efdd6d162ed105fa935d5236c0dcf467ececc516a986  feldspar_bf_slow.spef
   9a69e244c52cb867d3ee37d89e9bd29ada8e3e1ad8a335e9f04cfd8862edad44  feldspar_bf_fast.spef
   16dd5630cd5e5ee438ac7cdc062da6eec655d7e1f8d7b6fc8406f28862e9d80b  feldspar_bf_func.sdc
   880a402cb0544ece5702163726aee6757db88b954699176eec967776046f120d  feldspar_bf_shift.sdc

Final:

.. code-block:: text

   60c7a892276583591db39b36118ec620d83dea2b1970dc54b6c69aeac32d0f37  feldspar_bf.gds
   21556a00f4f3004d995b7010b596f95850c8c94af929ebf3d629f387f0fc352d  feldspar_bf.lef
   14ec513eaa21b21853435e96ecb35035bd73b3d4456daf63693cd51ec8b7f872  feldspar_bf_slow.lib
   7a157a9a5bafa6b5257a51e9147f5221cedba7828f9d0f3d2d7cf0ae5039e5ec  feldspar_bf_typ.lib
   b683fb38cbd673921a7a677c555e97e279bbb9d3d8d7c90e6c8454f6a67c540f  feldspar_bf_fast.lib
   7bb88429de72d17dad181096a90c83727c0e560875603de48b33226da9fa62f7  feldspar_bf.v
   889974e680a56a3c3b19ba35cd0ab65f0eaf55f35fbbfe319f339bc445ff3315  feldspar_bf_pg.v
   2163fafb71f8896ed923bbcf8fcb7973c84d74735154abb00962ea7addefd0f4  feldspar_bf_typ.spef
   3a8ecc6039ed3ca9ce008e3705634e4d21d0a74b754484a10a50fb8889285bfe  feldspar_bf_slow.spef
   2027600df9ceebba031dd177660fb887d0db06115f9772d003bfe1b3377ca6b3  feldspar_bf_fast.spef
   353b9a1173998beb4644ef1b181661fbc43baaac143716876dec0d57db7064af  feldspar_bf_func.sdc
   0123769d1fec55009e4c011ce3bbdaf45edad8509ec3eaa745e180a85de18310  feldspar_bf_shift.sdc

``make check-views`` read every view of the release runs back as a chip top
would (``runs/2026-12-20-release.rst``): it passes for the base, and for the
final it fails on one figure, listed below.

Open items
----------

* The final revision's chain noise at full precision is 5.93 dB below the
  12-bit input's at a gain phase of 0.7 rad, 0.07 dB short of the plan's 6 dB
  budget (doc/plan.rst, Reference model and error budget). The base meets it
  by 0.05 dB. At the 16-bit beam port both revisions sit at the floor of the
  beam format.
* The final's Liberty models ask for up to 40 ps more hold at ``beam_ready``
  (falling input, slow corner) than the block's own timing; the models are
  pessimistic there, which is safe but not equal.
* One mutant survives in each revision (the reset of the first flop of the
  ``rst_n`` release synchronizer), which no port shows; the bench's other
  known misses are in ``tb/README.rst``.
* The sign-off's RTL check rests 867 (base) and 971 (final) compare points on
  random simulation rather than a proof; the equivalence checker proves
  the stitched netlists equal to the RTL.
* Not run: metal fill and the density rules, which are left to the chip.
  The kit's antenna deck in its stricter form ran once on both revisions'
  GDS and found nothing (``runs/2026-12-20-strict-antenna.rst``).
