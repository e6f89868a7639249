Rows between the raw buffers and the banks
==========================================

The first power grid run stopped on the development netlist, which holds the nine macros, the top
ports and about 36,000 cells of stand-in logic. The banks were placed 10.08 um east of the raw buffers,
and the row cut left a strip of rows 4.3 um wide between them. No TopMetal1 strap crosses a strip that
narrow, so its Metal1 rails could not be fed::

    [WARNING PDN-0178] Remaining channel (439.6800, 22.4600) - (444.0000, 170.3200) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (439.6800, 1250.9600) - (444.0000, 1398.8200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The row cut now drops every row segment shorter than 30 um (``cut_rows -row_min_width 30``), which is
less than half the TopMetal1 strap pitch of 75.6 um. The gap stays as a routing channel without cells.

.. list-table::
   :header-rows: 1

   * - run
     - rows after the cut
     - power grid
   * - before
     - 474
     - PDN-0179, stopped
   * - after
     - 398
     - all shapes on VDD and VSS connected (PSM-0040)

The 76 rows removed are the two strips and short segments beside the macro halos. Routing through the
gaps was not checked at this stage.
