Clock tree judged on global-route parasitics
============================================

Run f3c met setup and hold, but its clock moves after the tree, judged on
straight-wire estimates, gave 1.347 ns of clk skew at the slow corner once
routed, 10 clock drivers over the fanout limit and 16 sample port registers
0.645 ns early ("First routed pass and sign-off" (run records)). This record covers run f4,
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

Runs f5 and f6
--------------

Run f5 is commit d112623 through ``make handoff``: f4's tree, the monitor
window on the strap pair, and the global-route repair at 45% and 0.13 ns
with a second design repair. Its sign-off (out folder ``build/signoff/f5``,
without drc, which was stopped once f6 had passed) met setup by 0.134 ns and
hold by 0.065 ns, and failed on a scan hop's slew (0.9998 ns at
``u_pair.slot[0].data[21]$_DFF_P_/SCD``) and on one antenna ratio of 230.5.
The hold repair took 1,224 buffers against f4's 459.

Run f6 adds one step after the tree's sizing: each clock net whose driver
and a load lie on either side of an accumulator-column macro has its driver
moved into the channel west of the column, level with its loads. On f4's
tree at global route this moved 12 drivers and took the tree slew from 0.292
to 0.227 ns and the skew from 0.725 to 0.689 ns; routed and extracted it did
more, since the global route read the detours far too short:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - f4
     - f5
     - f6
   * - clk skew (``make clock-skew``)
     - 0.658 ns
     - 0.673 ns
     - 0.607 ns
   * - clk skew, typical and fast
     - 0.438, 0.356 ns
     - 0.470, 0.380 ns
     - 0.385, 0.292 ns
   * - clock tree slew (``make clock-slew``)
     - 0.595 ns
     - 0.418 ns
     - 0.297 ns
   * - port registers from the mean (``make port-registers``)
     - 0.309 ns
     - 0.276 ns
     - 0.266 ns
   * - clock-trunk findings
     - 1,401
     - 1,461
     - 1,391

f6 was built from f5's placement with the moves in a working copy of
``flow/cts.tcl`` (``build/f6``, later moved to ``build/flow``), and commit
05cc914 holds that flow.

Sign-off of f6
--------------

``signoff run signoff/chirp_acq.toml --record`` judged f6 in both modes at
the slow, typical and fast corners (out folder ``build/signoff/chirp_acq``,
sign-off 1.6d), with f6's views committed::

    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 232 s
    PASS  drc          3 of 3 items passed, 2077 s
    SIGNOFF PASS chirp_acq: 30 passed; not applicable: frozen, levels, faults, record

Setup is met by 0.016 ns (func, slow) and 1.315 ns (shift, slow), hold by
0.065 ns at the fast corner. IR drop is 0.133% (1.6 mV), power over the
workload run 32.0 mW (clock 15.0 mW), wire length 3.34 m with 390,402 vias,
and utilization 63.7% after the tree and repairs. The project's checks pass
on f6 except clock skew, the port-register rule and the trunk report (Open).
The keep-out ring is 1.786 times as dense in power as the rest (77th
percentile of same-size tiles), and the scan shift simulation passes
through all eight chains.

The same verdict from a clean checkout
--------------------------------------

``make signoff`` was run on a clean clone of commit 8facd7b, whose flow is
f6's, with an empty build folder (8 threads, 2 h 15 min while other runs
shared the machine). It rebuilt f6 exactly: SIGNOFF PASS with 30 checks,
setup +0.016263 ns, hold +0.065133 ns, 32.0 mW and 3,335,647 um of wire,
and the ``record`` check found every recorded figure within 2%::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chirp_acq: 30 passed; not applicable: lock, frozen, levels, faults

The project's checks failed as on f6. That Makefile stopped the clock
checks at the first miss (clock skew 0.607 ns), so the slew, trunk and
port-register checks did not run in it; the target now runs every check.

Open
----

- clk skew is 0.007 ns over the limit at the slow corner on f6. The latest
  sinks are the single-register gates behind the tree builder's delay
  buffers; the earliest are the accumulator macros, led ahead of their flops
  by the plan's rule. Five variants (B1 to B3, the late-leaf pass and the
  column moves) were judged; only the column moves helped.
- The sample registers on the west edge lie 0.266 ns from the mean arrival
  at slow, against the plan's 0.17 ns. Sign-off's own limit of 0.5 ns is
  met.
- The trunk report lists 1,391 findings on f6, nearly all trunk wires on
  Metal2 and Metal3 at buffer pins. The router reaches a trunk pin through
  short jogs on the lower layers, and no via-in-pin access was scripted.
- A fifth variant, with the tree builder's obstruction handling turned on
  and the keep-out's placement blockage lifted during the tree, was stopped
  before its tree was done and is not judged.
