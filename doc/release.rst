Release 1.0
===========

Release 1.0 hands both revisions of ``feldspar_bf`` to chip integration. The
release commit is 48f8454, tagged ``v1.0``. The base revision ships if the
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
``sha256sum`` of the files that the release runs wrote.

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
