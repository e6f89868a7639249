Clock tree judged on global-route parasitics
============================================

Run f3c met setup and hold, but its clock moves after the tree, judged on
straight-wire estimates, gave 1.347 ns of clk skew at the slow corner once
routed, 10 clock drivers over the fanout limit and 16 sample port registers
0.645 ns early (``runs/r10_routed_pass.rst``). This record covers run f4,
which routes the tree builder's tree without the moves, and the tree
experiments judged on its placement at global route. The experiments ran on
copies of f4's ``3_3_detail_place.odb`` in ``build/ctsdev*`` at 3 or 4
threads, and were measured at the slow corner with the aging derate.

Run f4
------

Run f4 is the flow of commit a1d71b6 with the clock moves taken out, the
clock pins drawn on Metal4, and a first monitor window in the keep-out at
x 690 to 750 um. Commit d112623 holds that flow with the window moved onto
the TopMetal1 strap pair and the wider repair margins below. f4 routed in 43
minutes at 8 threads with 0 router violations and 0 antenna violations, and
``signoff run`` judged it (out folder ``build/signoff/f4``)::

    FAIL  electrical   17 of 20 items passed, 168 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst wire11608/A 0.8181 ns (at most 0.8), u_combine.captured2[14]$_DFF_P_/SCD 0.8009 ns (at most 0.8)
    FAIL  slack        37 of 39 items passed, 176 s
            fail hold/func/fast_1p32V_m40C: -0.026591 ns (at least 0), u_combine.captured1[63]$_DFF_P_/Q to u_combine.old_sums[63]$_SDFF_PN0_/D; 3 of 12015 endpoints miss, by 0.04891 ns in all

Setup is met by 0.167 ns at the slow corner, against 0.018 ns in f3c, and
the fanout and port skew checks pass (their pending rows of f3c were the only
items left under them). Routing, LVS, antennas, IR drop, the bench on the
netlist, equivalence and crossings pass. The sign-off's ``rebuilt`` check
failed only because the committed views were still f3c's.

The project's clock checks on f4 read::

    clk skew at slow, func mode: 0.658 ns over 5471 sinks (limit 0.600)
    clk skew at typ, func mode: 0.438 ns over 5471 sinks (limit 0.600)
    clk skew at fast, func mode: 0.356 ns over 5471 sinks (limit 0.600)
    clock tree slew at slow, func mode: worst 0.595 ns at clkbuf_leaf_97_u_combine.datapath_clk/A over 11183 pins (limit 0.400)
    clock trunk report: 6650 trunk and 15436 leaf segments on 953 trunk and 1398 leaf nets, 11267 landing pads, 1401 findings

All 24 tree pins over 0.4 ns at slow are leaf buffer inputs of the
combining unit's gated tree in the south accumulator channel. Their drivers,
``clkbuf_5_22_0`` and ``clkbuf_5_23_0``, stand at y = 552 to 563 um, just
north of ``u_acc3`` (y = 354 to 545 um), and their loads lie south of it
(y = 234 to 332 um). Metal4, the only vertical clock layer, is blocked over
every macro and Metal5 runs across, so each of these nets goes round the
macro. The tree builder does not know that Metal4 is blocked, so a tree
that reaches the accumulator channels from the north or south across a macro
gives these nets. A tree that enters each channel from the macro-free
channel at x = 1,150 to 1,401 um would not.

Experiments on f4's placement
-----------------------------

The tree report of the flow reads straight-wire estimates, in which a clock
wire has 2.49 ohm/um (the platform's ``set_wire_rc -clock``). Routed trunks
on Metal4 and Metal5 at double width have about 0.33 ohm/um. Each variant
below was therefore also routed globally and timed on those parasitics.

.. list-table::
   :header-rows: 1

   * - tree
     - estimate: latency, skew
     - global route: latency, skew
   * - f4: tree builder, buffers 100 um apart
     - 2.686 to 3.624, 0.938 ns
     - 2.208 to 2.934, 0.726 ns (after repair)
   * - B1: clock wires estimated at 0.33 ohm/um
     - 2.415 to 3.174, 0.758 ns
     - 2.440 to 3.231, 0.791 ns
   * - B2: as B1, buffers 200 um apart
     - 2.053 to 2.775, 0.722 ns
     - 2.082 to 2.917, 0.835 ns
   * - B3: f4 with ``-balance_levels``
     - 2.686 to 3.624, 0.938 ns
     - not run, same tree as f4
   * - B1 and late leaves fed again at global route
     - 
     - 2.426 to 3.212, 0.786 ns

On global-route parasitics f4's tree has three groups. The three large
gated trees (``u_fft``, ``u_combine``, ``u_input``, 2,300 sinks spread over
the whole width) arrive first at 2.35 to 2.43 ns, the free branches at 2.55
to 2.80 ns, and the 120 single-register gates of the pairing unit last at
2.68 to 2.93 ns, behind the tree builder's delay buffers. The accumulator
macros lead their flops by 0.17 ns, so the earliest sink is ``u_acc0`` at
2.21 ns. The estimate had put the sample port registers on the west edge
last, at 3.62 ns. On global-route parasitics they are not among the latest,
which is why f3's moves, made on the estimate, made them early once routed.

B1 and B2 give the tree builder the routed trunk's resistance. The tree
is shorter, but the large gated trees then arrive later than the rest and
the skew at global route grows. B3 built exactly f4's tree. The late-leaf
pass on B1 predicted 63 moves from global-route arrivals, and the next
global route confirmed 9 of them. The prediction of a moved branch's delay
from the arrival at the nearest pin of another trunk net is not good enough
to balance by, so no move of that kind stays in the flow.

A fifth variant, with the tree builder's obstruction handling turned on and
the keep-out's placement blockage lifted during the tree, had not finished
its tree when the release run started, and is not judged here.

What the release run takes
--------------------------

The release run keeps the tree builder's tree of f4 and repairs at global
route with 45% slew and capacitance margins and 0.13 ns of hold, followed by
a second design repair, since f4 missed hold by 0.027 ns and slew on three
pins after 35% and 0.08 ns.

Open
----

- clk skew is 0.058 ns over the limit at the slow corner on f4. The latest
  sinks are the single-register gates behind the tree builder's delay
  buffers and the south-channel leaves; the earliest are the accumulator
  macros, led 0.17 ns ahead of their flops by the plan's rule.
- The tree slew misses come from trunks that go round the accumulator
  macros. A trunk that enters each accumulator channel from the west
  channel needs the tree above the channels to be placed by script, with
  the tree builder's balancing of gated trees done by hand. It has not
  been built.
- The trunk report lists 1,401 findings on f4, 1,351 of them trunk wires on
  Metal2 and Metal3 at buffer pins. The router reaches a trunk pin through
  short jogs on the lower layers, and no via-in-pin access was scripted.
