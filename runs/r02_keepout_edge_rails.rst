Rails on the keep-out edges
===========================

The first placement on the development netlist passed ``check_power_grid -floorplanning``, but the
drop analysis after placement found cells without a ground connection in the rows just north and south
of the keep-out::

    [WARNING PSM-0039] Unconnected instance _68911_/VSS at location (683.092um, 922.500um).
    [WARNING PSM-0039] Unconnected instance _51998_/VSS at location (686.549um, 498.688um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rail on a row boundary is 0.44 um wide and centered on it. Where that boundary is also the edge of
the keep-out, half of the rail lies in the Metal1 obstruction, and the grid generator cut the rail over
the whole width of the keep-out. The rows next to it kept their cells and lost their rail.

The placement blockage and the row cut now reach one row beyond the routing obstructions at the north
and south edges, so no cell depends on a rail that the keep-out cuts. The keep-out itself, the
obstruction on Metal1 to Metal3, keeps its size and position.

.. list-table::
   :header-rows: 1

   * - run
     - rows cut at the keep-out
     - drop analysis
   * - before
     - 112
     - PSM-0069 on VSS
   * - after
     - 114
     - all shapes connected, drop reported on both nets

``check_power_grid`` now also runs on the placed database in the flow, so an unconnected supply pin
stops the CI flow rather than a later stage.
