First full pass
===============

Run f1 took commit 7b11cce through the whole flow in ``build/flow`` with
``make gds final`` at 8 threads. Its RTL closes the extraction loop of the
pairing unit in one cycle, by comparing every head's guard interval against
every pair timing beside the contest, and moves the block-length compare and
the butterfly's stage shift one cycle earlier. Placed timing with ideal
clocks went from -5.68 ns to -1.04 ns before any repair.

Synthesis gave 39,804 logic cells (49,535 with the synthesis buffers), the
outline stayed 2,199.96 by 1,466.64 um, and the floorplan utilization was
52.0%.

Clock tree
----------

The stage's own report (``build/flow/reports/4_1_cts_clock.rpt``)::

    slow  clk  sinks  5471  latency 2.992 to 3.588  skew 0.596  sink slew 0.178  port registers within 0.155 of mean 3.022
    slow  pclk sinks   295  latency 1.354 to 1.471  skew 0.117  sink slew 0.049  port registers within 0.060 of mean 1.280
    fast  clk  sinks  5471  latency 1.401 to 1.745  skew 0.344  sink slew 0.104  port registers within 0.087 of mean 1.460

The clk skew at the slow corner, 0.596 ns, is within the 0.6 ns limit by
4 ps only. Sink slew and the port registers' spread meet the 0.2 ns and
0.17 ns targets.

Timing through the stages
-------------------------

All figures are from the stage reports, on estimated or global-route
parasitics, not on extracted ones.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow setup TNS
     - fast hold WNS
     - overflow
   * - 4_1 clock tree, before repair
     - -2.916 ns
     - -155.9 ns
     - -0.466 ns
     -
   * - 4_2 repair
     - -0.026 ns
     - -0.026 ns
     - +0.045 ns
     -
   * - 5_1 global route and repair
     - -0.374 ns
     - -1.852 ns
     - +0.051 ns
     - 0

Global routing used 41% of Metal2, 42% of Metal3, 13% of Metal4 and 9% of
Metal5, with no overflow. Four slew and three fanout violations remained
after the repair at global route.

Detailed routing first stopped with DRT-0218 on two clock nets, because the
guides left by the incremental routes of repair and antenna insertion no
longer reached their pins. The route stage now lifts each trunk net's guides
to Metal4 and Metal5 over the same global cells.
