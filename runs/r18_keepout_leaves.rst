Leaf buffers across the keep-out: runs f6v and f6w
==================================================

Run f6u left 7 findings in the clock-trunk report. Six were leaf wires on
Metal4 and Metal5 on three leaves whose buffers the tree builder had placed
on the east side of the keep-out (x 955.7 um, y 548 to 575 um) while their
registers lie south of it (y 415 to 500 um). On Metal2 and Metal3 such a
leaf must run round the keep-out's south-east corner, where the router
found no room. The seventh was ``net10269``, 0.355 um from a 2 um Metal5
piece of ``clknet_5_23_0_u_combine.datapath_clk``. This record moves those
buffers to their registers' side and gives run f6w, the delivered layout.

The rule
--------

For each leaf buffer of a clock, the sinks whose straight line from the
buffer's output crosses a Metal1 to Metal3 obstruction (the keep-out) are
found. If no line from their mean to one of them crosses it, they get a
buffer at that mean: the leaf buffer itself is moved there when all its
sinks are such, and otherwise a copy of it, fed from the same trunk, takes
them. The legalizer places the moved and new buffers with every other cell
locked. On f6's routed database the rule moves three buffers and adds three
copies:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - sinks across the keep-out
     - change
   * - ``clkbuf_4_0_0_u_pair.shadow[0].shadow_clk``
     - 7 of 7
     - moved to (886.7, 465.7)
   * - ``clkbuf_4_1_0_u_pair.shadow[0].shadow_clk``
     - 7 of 7
     - moved to (888.9, 468.0)
   * - ``clkbuf_4_2_0_u_pair.shadow[1].shadow_clk``
     - 7 of 7
     - moved to (889.4, 452.9)
   * - ``clkbuf_4_3_0_u_pair.shadow[1].shadow_clk``
     - 2 of 6
     - copy ``clkbuf_keepout_3`` at (885.8, 497.3)
   * - ``clkbuf_4_0_0_u_pair.shadow[1].shadow_clk``
     - 4 of 7
     - copy ``clkbuf_keepout_2`` at (894.8, 459.3)
   * - ``clkbuf_4_2_0_u_pair.shadow[2].shadow_clk``
     - 3 of 7
     - copy ``clkbuf_keepout_1`` at (912.6, 455.2)

The positions are the sinks' means; the legalizer moved each buffer by up
to 29 um from there.

Run f6v: the move in the ECO's clock step
-----------------------------------------

Commit da41922 moved the buffers (the first three rows, since that version
had no copies) in the ECO's clock step, before the stage routes anything,
and grew the obstructions over trunk wires that a signal net comes too near
by double spacing in place of one spacing. The whole ECO stage ran again on
the clean clone of the earlier records (07:39 to 10:23 with the sign-off).
The moves changed the estimated mean arrival of the moved leaves' sinks by
at most 15 ps (2.913 to 2.898 ns). Results:

- clock-trunk report 2 findings: a 10.5 um Metal4 run of
  ``clknet_4_3_0_u_pair.shadow[1].shadow_clk`` to its two sinks south of
  the keep-out, and a 5.5 um Metal4 run of
  ``clknet_3_4_0_u_pair.slot[0].slot_clk`` 9 um beside its guides;
  ``net10269`` no longer within double spacing;
- ``SIGNOFF FAIL``: setup at slow in function mode -0.089 ns on
  ``u_combine.step4_valid`` to ``u_combine.access_address1[4]`` (2 of 12,198
  endpoints), and 37,836 nets rerouted against the stage's goal of 10,500.

The failing path is f6u's worst path (+0.031 ns there). Its launch, capture
and cells are unchanged; the nets of its chain of 14 wire buffers were
routed again by the stage, and their capacitance rose by up to 32%
(``wire7986`` 25.1 to 33.1 fF), which added 0.117 ns. Since the stage
routes every trunk first and alone, any change in its first pass gives
every later pass other routes, and this path has no margin for that. A
further commit (4252fd8: the copies, and leaf obstructions grown by two
routing cells) was stopped during its ECO stage for the same reason.

Run f6w: the move in the tidy trunk pass
----------------------------------------

Commit b9cc0d8 restores the ECO's first pass to its f6u form and applies the
rule at the start of the tidy trunk pass, on the diode pass's database. The
global router works incrementally round the change; the trunks that feed
the moved and copied buffers join the trunks that the pass routes again
(their pins moved, so they keep no earlier wires), and the leaves of those
buffers are routed by the leaf pass under obstructions over their grown
guides. The global router takes the wires of the nets whose pins moved, and
the detailed router routes any net without wires in any call, so these
leaves get their loads back only after the trunk pass's router call.

f6w was built on the clone of the earlier records that ran f6t's stage
from an empty build folder (commit 57544f3) and then f6u's tidy passes; its
ECO stage resumed at the tidy passes.

A first build (commit 4252fd8's leaf obstructions, grown by two routing
cells) read 1 finding in the clock-trunk report, with setup, hold and the
clock checks passing, but sign-off's routing check failed on 11 shorts and 2
spacing violations on Metal2 and Metal3 among the signal nets cleared round
the pins of the moved buffers' trunks (x 916 to 1044 um, y 428 to 603 um).
The leaf pass had 44,962 obstructions against 17,858 on f6u, the router
counted 155,969 markers at its last iteration (f6u: 56,709), nearly all of
them obstructions against fixed metal, and its own report listed 8 of the
shorts. Commit 1f44e64 grows the leaf obstructions by one routing cell
again.

A trial of the leaf pass on the first build's trunk-pass database (six
threads) also obstructed the Via3/Via4 or Via4/TopVia1 cut layers over the
trunk wires beside ``net10269``: the router routed that net again with the
same wires as before, its Via4 landing 0.065 um inside the Metal5
obstruction and its cut inside the Via4 obstruction, and its own report
listed no violation there. That change was not kept.

The second build (commit 1f44e64, on the same clone, 11:59 to 12:31)
again moved three buffers and added three copies, and its leaf pass left no
leaf on Metal4 or Metal5 (22,048 obstructions, 70,214 markers at the last
iteration). Its router report still listed 7 shorts and 4 spacing
violations between signal nets, all within x 916 to 1044 um and y 428 to
603 um, each with one net that the trunk pass had cleared round the moved
buffers' trunks or a leaf of those buffers. ``signoff run
signoff/chirp_acq_eco.toml --only routing`` (out folder
``build/signoff/f6w2_routing``) read::

    fail shorts: 8 shorts: _35233_ to net8815 on Metal2 at 917.760 427.980 um, _36411_ to net9690 on Metal2 at 986.880 545.972 um, _35830_ to clknet_4_0_0_u_pair.shadow[2].shadow_clk on Metal2 at 978.720 439.740 um, ...
    SIGNOFF FAIL chirp_acq_eco (not signed off): 0 passed; failed: routing

The leaf pass routes the cleared signal nets in the same call as the
leaves, under obstructions that lie over other nets' fixed metal, and the
router spends its iterations on markers that it cannot repair. Round the
moved buffers, where 150 signal nets were cleared (f6u: 58), it did not
resolve the shorts in six iterations.

A mend pass between the leaf pass and the port pass was then tried on that
build (a script in a scratch folder, not committed): in a session of its
own it took the signal nets named in a violation between two nets of the
leaf pass's report, gave them no obstructions, and routed them again, with
up to three calls, each call's report naming the nets of the next. The
first call, with 12 nets, cleared 9 of the shorts and spacing violations
(712 markers at its first iteration, 651 from the third on, the rest the
trunks' read-back markers), and found two Metal3 shorts of ``net11505``, which
the leaf pass had routed, against ``_36407_`` and ``net9794`` at (982.08,
545.16) and (982.08, 546.84) um, which the leaf pass's report did not
list. The second and third calls, with those three nets, left both shorts
at the same places, with the read-back markers counted twice (1,300). The
trial was stopped there, and the pass was not added to the stage.

Commit 22e8b55 gives the tidy passes back their f6u form, so the committed
stage rebuilds run f6u, whose sign-off passes, and f6u stays the delivered
layout with its 7 findings.

.. list-table::
   :header-rows: 1

   * - run
     - clock-trunk report
     - sign-off
   * - f6u (delivered)
     - 7 findings
     - SIGNOFF PASS, setup +0.031 ns
   * - f6v, move in the first pass
     - 2 findings
     - SIGNOFF FAIL: setup -0.089 ns, 37,836 nets rerouted
   * - f6w, first build, leaf obstructions grown by two cells
     - 1 finding (``net10269``)
     - routing failed: 11 shorts, 2 spacing violations
   * - f6w, second build
     - 1 finding (``net10269``)
     - routing failed: 8 shorts (routing check only)
