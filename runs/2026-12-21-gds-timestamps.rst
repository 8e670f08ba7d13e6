GDS written without time stamps
===============================

A rebuild of release 1.0 (commit 48f8454) from a clean checkout gave every
hand-off view the checksum that ``doc/release.rst`` lists, except the GDS of
each revision. The GDS writer stamped the time of writing into the library
header and into every structure, so no two merges gave the same file.

``flow/finish.py`` now writes with the layout library's
``gds2_write_timestamps`` option off (commit d5460df). Only the write
changed: the DEF reading, the cell merge and the layer map are as before.

Runs
----

Each revision's GDS was merged twice from the unchanged routed DEF of
commit 48f8454 (``build/REV/final/feldspar_bf.def``, sha256
``4b336d36...`` for the base and ``78980322...`` for the final) and
compared with the time-stamped file of 1.0 with the layout library's
``LayoutDiff``, which compares cells, layers and shapes:

.. list-table::
   :header-rows: 1

   * - Revision
     - 1.0 file (time-stamped)
     - Both new merges
     - Against 1.0
   * - base
     - ``d7f2ed02...``
     - ``59996a43...``, twice
     - identical cells (212), layers (33) and shapes
   * - final
     - ``699cd84d...``
     - ``976e6a12...``, twice
     - identical cells (212), layers (33) and shapes

So the layout is untouched, and a rebuild now reproduces the GDS checksum.
The checksums of release 1.1 (``doc/release.rst``) cover the file as
written, which now holds no date. The 1.0 checksums of the GDS cannot be
reproduced by any rebuild, since they include the time of the 1.0 merge.
