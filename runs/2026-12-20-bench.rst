Bench on the RTL
================

The twelve bench runs were taken through sign-off's bench check on main at
46b83dd, with the command ``signoff run signoff/feldspar_bf.toml --only
lock,design,bench``.

Before this commit, eleven runs failed in Verilator from its all-zero start.
Frame 0 after power-up came out wrong in the words that the first word of each
twiddle step feeds. The twiddle coefficient registers took a gated clock with an
asynchronous reset. With ``rst_n`` low from time zero, no clock edge and no
reset edge reached them, so they kept their start value of zero and the first
word was multiplied by zero. The registers now take the ungated clock with an
enable.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 39 s
   figures: bench_cycles_per_frame=1024 bench_first_beam_latency=1126

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c0c3d08)
     - After (46b83dd)
   * - Runs passing in Verilator from a zero start
     - 1 of 12
     - 12 of 12
   * - Cycles per frame
     - 1,024 (random start)
     - 1,024
   * - First-beam latency (cycles)
     - 1,126 (random start)
     - 1,126
