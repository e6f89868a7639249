Density in the middle of the accumulator column
===============================================

The middle of the accumulator column lies between the north edge of ``u_acc3`` and the south edge of
``u_acc2``. It holds ``u_cand``, the report pins and the report output stage, and the plan keeps it
below about 40% density. The first placement at ``CANDIDATES`` 4 (p2) filled it to 51%, against 25.8%
and 38.5% in the two channels of the column.

A partial placement blockage of 65% over the middle brought it to 31.6% after global placement, but
the detailed placer took the blockage for a hard one and could not place the report port buffers,
which sit at the pins inside it::

    [INFO DPL-0035]  output6348
    [ERROR DPL-0036] Detailed placement failed.

The blockage is now removed right after global placement, so that it shapes the global placement only.
Legalization and ``repair_design`` then bring the middle to 36%.

.. list-table::
   :header-rows: 1

   * - run
     - middle of the column
     - worst slack
     - total negative slack
   * - p2, no blockage
     - 51.0%
     - -5.90 ns
     - -689 ns
   * - p3, blockage kept
     - stopped in detailed placement
     -
     -
   * - p4, blockage for global placement only
     - 36.2%
     - -5.68 ns
     - -728 ns

The density after the clock tree and timing repair, and whether the middle routes, were not checked
here.
