Release runs of both revisions
==============================

Release 1.0 was built from a clean checkout of commit 48f8454 with an empty
build folder. ``make signoff REV=final SIGNOFF_ARGS=--release`` ran first, then
``make signoff REV=base SIGNOFF_ARGS=--release``, one after the other, each at
8 threads. Each rebuilt its layout from synthesis, wrote the views, ran the
whole sign-off under the release bars and then the project's own checks. The
final's match check built the base's layout as well.

.. code-block:: text

   SIGNOFF PASS feldspar_bf-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 5 failed
   SIGNOFF PASS feldspar_bf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks: 0 of 4 failed

Both runs took about 20 minutes of sign-off and 2 minutes of layout. The
routed DEFs equal, byte for byte, the ones that the earlier runs judged
(the base's of commit 9956b7e, the final's of commit 7a78801), so the
figures of both revisions equal the recorded ones, and the record check
passed with all 17 figures within 2%. The final's sign-off is written up in
``runs/2026-12-20-signoff-final.rst``; the base's figures are those of
``runs/2026-12-20-signoff.rst``.

Base run excerpts
-----------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 332 s
           note: not a full proof: 867 of 22599 compare points rest on 20000 random cycles (u_cal.i_high_4[10], ...)
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  lvs          10 of 10 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  record       17 of 17 items passed, 0 s
   scan: both clocks: 0 mismatches
   xprop: 115 clk and 41 hclk edges checked, 0 unknown outputs
   clk    6801 pins: worst 1.761 ns at u_row_fft.u_output.out_valid$_DFFE_PP0P_/CLK, mean 1.597 ns
   hclk    103 pins: worst 0.731 ns at u_ahb.u_slave.phase_address[1]$_DFF_P_/CLK, mean 0.712 ns
   before repair: 800765 um2 of cells, 49.2% of the placeable area

CI
--

``.ci/run`` on another clean checkout of the same commit, with an empty
``HOME``, passed in 1,263 seconds (21 minutes), running beside the base's
release run. The base's steps took about 8 minutes and the final's the rest.

Views read back
---------------

``make check-views`` ran in the release checkout on both revisions' views.
The pins, the top's link and both modes' constraints passed at every
corner on both revisions. The models' port timing agreed with the block's
within 4 ps on the base; on the final one figure stays beyond the
tolerance, as in ``runs/2026-12-20-views.rst``:

.. code-block:: text

   pins: 202 in the LEF, 202 in the DEF, size 1884.96 by 1258.74, 0 differences
   sdc func slow: PASS
   liberty slow: 100 figures, 0 beyond 10 ps or 2%, largest difference +4.0 ps (haddr[2] setup fall)     base
   check-views: PASS (slow, typ, fast)                                                                    base
   liberty slow: 100 figures, 1 beyond 10 ps or 2%, largest difference +40.0 ps (beam_ready hold fall)    final
   check-views: FAIL (liberty slow, liberty typ, liberty fast)                                            final

Not run
-------

Metal fill and the density rules were not run on either revision. The
stricter antenna deck ran afterwards on the GDS of these runs
(``runs/2026-12-20-strict-antenna.rst``).
