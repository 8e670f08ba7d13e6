Runs
====

``runs.csv`` has one row for each run that decided something, and each run
has a record (``DATE-NAME.rst``) with its reports, diagnosis and figures.
``signoff.csv`` holds the main figures of the last recorded sign-off run of
each revision, which the sign-off command compares later runs with.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``run``
     - Name of the run's record.
   * - ``revision``
     - ``base`` or ``final``, ``base-eco1`` and ``final-eco1`` for the
       ECO 1 layouts, which have no placement or global route of their own,
       ``164-base`` and ``164-final`` for the 163.84 MHz grade,
       ``164-base-eco2`` and ``164-final-eco2`` for its ECO 2, and
       ``lp-base`` and ``lp-final`` for the low-power spin.
   * - ``commit``
     - Commit whose files built the layout.
   * - ``stage``
     - Last stage reached: ``place``, ``cts``, ``route``, ``final`` (the
       flow's extracted timing after the ECO stage) or ``sign-off`` (the
       sign-off command's figures).
   * - ``wns_ns``, ``tns_ns``
     - Worst and total negative setup slack at the slow corner, in ns; a
       positive worst slack means that every path meets.
   * - ``hold_ns``
     - Worst hold slack at the fast corner, in ns.
   * - ``placement_overflow``
     - Density overflow at the end of global placement.
   * - ``route_overflow_edges``
     - Global-route gcell edges with more wires than tracks, at the end of
       global routing. Detailed routing cleared them in every routed run.
   * - ``drc``
     - Detailed router markers, or the sign-off command's DRC count.
   * - ``instance_area_um2``
     - Area of every instance, standard cells and the twelve SRAMs, as the
       flow reports it at that stage (fill cells excluded).
