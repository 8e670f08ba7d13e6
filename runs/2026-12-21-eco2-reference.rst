ECO 2 equivalence reference
===========================

Release 2.1 signed off seven of its eight layouts. The ECO 2 final failed
sign-off's ``equiv`` check (release build of 4efe975, 2,044 s):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2044 s
           error registers: 88 of 7355 registers' next states are undecided:
           u_cal.i_high_quad_4[10], u_cal.i_high_quad_4[11], ... and 83 more

The 88 registers are 51 partial products of the final's complex
calibration product (``u_cal.i_{high,low}_{real,quad}_4``) and 37 of the
phase factor's product (``u_phase.product_{low,high}_5``). The check
compared the routed ECO netlist with a fresh synthesis of the patched RTL
(``make eco2-synth``). The ECO 2 base passed the same check against its own
fresh synthesis, in 784 s.

Cause
-----

The fresh synthesis ran under the grade's conditions. Both syntheses use
``tools/synth.tcl``, the revision's defines from ``designs/164-final.json``
(``FELDSPAR_FINAL FELDSPAR_164``), ``constraints/func_164.sdc``, ``ZONES``
at the RTL's own value, a flat build, four threads, and the same 24 files
in the same sorted order. The patch adds no file and changes four
(``ahb_registers.sv``, ``calibration_input.sv``, ``feldspar_bf.sv``,
``register_file.sv``).

Synthesis repeats itself. The grade final gave the same netlist (sha256
``be407801b593...``) at 1, 4, 8 and 15 threads, and the patched copy the
same netlist (``5cd5a1de123a...``) at 1, 4 and 8 threads
(``/var/cache/feldspar-trial/t*``, ``e*``, at 887c7ab).

Four copies of the grade final's RTL, each synthesized in the same way,
show which part of the patch changes the result:

.. list-table::
   :header-rows: 1

   * - Copy
     - Netlist
     - Cells, latest path
   * - A comment line added to ``register_file.sv``
     - ``be407801...``, the grade's
     - 47,540, ``u_cal`` product, 0.10 ns to spare
   * - Only the new ``ZONES`` parameter of ``calibration_input`` and its
       override at the top
     - ``be407801...``, the grade's
     - 47,540, ``u_cal`` product, 0.10 ns to spare
   * - A blank in the top's instance line
     - ``be407801...``, the grade's
     - 47,540, ``u_cal`` product, 0.10 ns to spare
   * - The patch's logic (strobe, flag, read) without the parameter
     - ``5cd5a1de...``, the fresh ECO synthesis
     - 47,517, premultiplier, 0.16 ns to spare

Text and the parameter change nothing. The ten or so gates and one flop
of new logic change the mapping of the whole flat design. The register
cones of the two netlists were compared with ``scripts/synth_cone_diff.py``
(a cone is the same if it has the same cells wired the same way from the
same register outputs and ports). Almost no cone is the same anywhere in
the design, control logic included (for example the one-gate next state
of ``u_row_fft.u_stage_a.out_valid`` is built of other cells). For the
products the form changes as well:

.. code-block:: text

   u_cal.i_high_quad_4 (20 bits):
     grade:  474 cells from 20 leaves (inv_1 91, o21ai_1 62, a22oi_1 57, nor2_1 44)
     ECO:    412 cells from 20 leaves (inv_1 71, a22oi_1 52, o21ai_1 40, nand2_1 38)
     same circuit: 1 of 20 bits
   u_phase.product_low_5 (22 bits):
     grade:  802 cells from 34 leaves (nand2_1 175, nor2_1 120, xnor2_1 102, a21oi_1 79)
     ECO:    625 cells from 34 leaves (a22oi_1 105, inv_1 103, o21ai_1 99, xnor2_1 93)
     same circuit: 0 of 22 bits

The other two calibration groups differ in the same way (475 against 425
and 478 against 461 to 465 cells). The phase factor's high product takes
506 cells in the grade and 378 in the ECO synthesis. The grade's
synthesis reports the calibration product as its latest path (0.10 ns to
spare). The patched copy reports the premultiplier (0.16 ns), and its
products take the smaller ``a22oi`` form that the 1.x final's synthesis
also uses. The likely mechanism is that synthesis picks a product's form
by its estimated slack over the whole flat design, so a change elsewhere
moves that choice. The routed grade netlist keeps the grade synthesis's
form, resized and buffered. The prover must then show two different
multiplier structures equal, which is the hard case for its SAT search,
and it stops at its conflict limit of 50,000.

ECO 1 met the same situation and passed. In the 1.x final and its ECO 1
synthesis the calibration products are also built anew (0 or 1 of 20 bits
the same), but both sides use the ``a22oi`` form, with 402 to 462 cells a
group.

The ``patience = 4`` trial of release 2.1 raised only the time-out. It
changed neither the conflict limit nor the problem, so it is not counted
as an attempt here.

Fix
---

One attempt was made, and it passed, so the other two were not needed. A
reference made "under the grade's conditions" was not tried, because the
fresh synthesis already runs under them (above).

The reference is now a logical ECO of the grade's own synthesized
netlist. ``flow/eco2_logical.py`` reads ``build/164-REV/synth/synth.v``,
finds the same taps as the ECO's plan script (frame start at the frame
gate's enable, the data inputs of ``elem_zone[6:5]``, the ``STATUS`` write
strobe that the clears of bits 1 and 2 share, write data bit 3, a two-net
read decode, and the read data flop's old bit 3), and adds the change as
seven new cells: an ``o21ai`` for the set, three NAND2 for the clear, hold
and next state, the flop ``u_ahb.u_registers.status_unfocused_frame``
(clocked and reset by the nets of the other ``STATUS`` flags), an AND2 of
the decode and a MUX2 into the read data flop. Apart from that flop's data
pin, every line of the synthesized netlist stays as it was. The taps it
finds equal those of the routed plan (final: ``_001399_``, ``_040236_``,
``_040234_``, ``_001557_``, decode ``_000641_ _000629_``).

The reference is sound only if it equals the patched RTL, which the
project's equivalence run proves in full (``make
equivalence-eco2-reference``, the grade synthesis's hints):

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Final
   * - Reference against the patched RTL
     - EQUIVALENT (exit 0), about 1 min
     - EQUIVALENT (exit 0), about 1.5 min
   * - Bad twin, clear taken from write data bit 2
     - NOT-EQUIVALENT (exit 1), refused
     - NOT-EQUIVALENT (exit 1), refused
   * - Sign-off ``equiv``, ``--only equiv``, new reference
     - PASS, 6 of 6, 19 s
     - PASS, 6 of 6, 18 s
   * - Sign-off ``equiv`` with the fresh synthesis (release 2.1)
     - PASS, 784 s
     - ERROR, 88 undecided, 2,044 s

The sign-off rows are trial runs of the check alone, before f70d656, with
a scratch copy of the configuration that named the reference
(``/var/cache/feldspar-trial/logical/so-{base,final}``) and the layouts of
the 2.1 release build. The proof rows are the development runs of f70d656
to 49fe85a (``build/164-REV-eco2/reference_eqcheck``); the base's bad twin
was refused as well (NOT-EQUIVALENT, exit 1).

The chain is then complete in two steps: sign-off proves the ECO layout
equal to the reference, and the project's run proves the reference equal
to the patched RTL. Sign-off's ``rtl`` check compares the layout with the
patched RTL directly as well. ``make signoff-eco2`` runs the proof before
the sign-off run and fails if it does not end EQUIVALENT, so ``make
signoff`` runs it for both ECO 2 revisions, and CI runs the proof and its
bad twin for both. The fresh synthesis is kept as ``make eco2-synth`` for
comparison only. The ``tool:`` row is removed from ``signoff/pending``.

Whole sign-off
--------------

Both ECO 2 layouts then had a whole development sign-off run, ``make
signoff-eco2 REV=164-base`` and ``REV=164-final`` with ``SIGNOFF_ARGS="-j
3"``, side by side, at f70d656 (build folder a copy of the 2.1 release
build, whose layouts these are):

.. code-block:: text

   SIGNOFF PASS feldspar_bf_eco2-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS feldspar_bf_eco2-final: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 base
     - ECO 2 final
   * - Setup, hold (ns)
     - +0.396, +0.044
     - +0.078, +0.060
   * - ``equiv``, ``rtl``, ``frozen``, ``goals``
     - pass
     - pass
   * - Reference cells (``synth_cells``)
     - 45,207
     - 47,535
   * - Mutants
     - 100%
     - 100%
   * - Own checks
     - 0 of 6 failed
     - 0 of 7 failed
   * - Reference proof in the same make
     - INCONCLUSIVE (exit 2), see below
     - EQUIVALENT (exit 0)

The base's proof inside that make collided with a second proof run of the
same folder, started by hand a second earlier, which emptied it; the
checker then could not write its certificate and ended INCONCLUSIVE, so
that make failed. The proof run alone on the same reference (sha256
``e38e663e...``) ended EQUIVALENT at 21:35 and again at 22:20. The
figures equal release 2.1's. The own checks' sub-makes rebuilt the grade
final and its ECO 2 layout, because a change of the tools include (9d5b17f)
changes every stage's input hash, and gave the release build's DEFs byte
for byte (grade final ``02700bd2...``, ECO 2 final ``88ec1764...``).
