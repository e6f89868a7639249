ECO routing in held sessions: trials f6z3 and f6z4
==================================================

Trial f6z2 failed because the router, given a trunk to route among nets
that keep their wires, chooses the trunk's pin access afresh and runs
through a neighbour's metal, which it does not treat as fixed. These two
trials route the chosen nets in held sessions instead: a scratch OpenROAD
session reads the stage's database as DEF, makes every net that is not to
be routed a special net whose metal becomes special wiring, and routes the
rest. Special wiring made in a session read from the ``.odb`` stopped the
router at its end (DRT-0300, "Preferred access point is not found", in a
test on f6z2's trunk-pass database), so the sessions start from the DEF.
The routed nets go back into the stage's database as written wires: each
wire is dumped as the decoder's operations and built again by the encoder.
A round trip of every trunk and of every 50th other net of f6z2's
trunk-pass database gave the same shapes and the same operations.

Neither trial is the delivered stage. f6z4 reached sign-off, which failed
on one antenna violation besides the views. The
scripts of f6z4 are kept as ``runs/r21_held_sessions.patch``, written by
``git diff`` against commit 676c0d3 in the trial's clone, with the trunk
step's comment on the clock changes as it ran.

Held sessions on f6z2's trunk-pass database
-------------------------------------------

A first session on f6z2's database routed the 687 trunks whose wires
differ from the frozen layout, with f6z2's 3,691 cleared signal nets held
without wires. Its violations fell from 1,662 to 39 after four iterations
and stayed there: 13 Metal3 and 3 Metal4 shorts and 23 spacing
violations, nearly all between a routed trunk's via stack and a held leaf
or signal wire at the trunk's pin (``clknet_5_30_0_clk_regs`` against
``clknet_leaf_111_clk_regs`` on Metal3 at the leaf buffer's input, for
example). A held net that stands where a stack must climb cannot give way,
so the trials release such nets from the sessions' own violations instead
of clearing every net near a trunk pin beforehand.

With the 3,675 of those signal nets whose pins had not changed given back
their frozen wires, the same session ended at 696 violations, against 353
held signal nets and 14 pairs of trunks.

Trial f6z3
----------

``flow/eco.tcl`` of a scratch clone (commit 676c0d3 with the change)
routed the trunks that the change altered or that break the trunk rule
(523), and the 2 altered signal nets and 50 leaves, in rounds of a trunk
session and a signal session at eight threads. A signal session held every
trunk's Metal4 and Metal5 wire grown by one spacing as an obstruction, for
the trunks' double spacing, and routed the nets of the previous session's
violations with every signal net within 1 um of them::

    held round 0: trunk session left 659 violations, 616 held signal nets released; signal session left 58; next: 61 trunks, 83 signal nets
    held round 1: trunk session left 22 violations, 15 held signal nets released; signal session left 85; next: 10 trunks, 111 signal nets
    held round 2: trunk session left 3 violations, 1 held signal nets released; signal session left 101; next: 4 trunks, 117 signal nets
    held round 3: trunk session left 44 violations, 38 held signal nets released; signal session left 172; next: 8 trunks, 179 signal nets
    held round 4: trunk session left 82 violations, 56 held signal nets released; signal session left 165; next: 17 trunks, 176 signal nets

The trunk sessions converged, the signal sessions did not: of the 165
violations of the last, 153 lay between a routed net and a held one. A
signal net routed among fixed neighbours meets them at its own pin access,
and releasing both nets and their neighbours moved the conflict on. 2,107
nets were routed in the sessions. The stage then stopped, because 58 nets
(57 trunks and a leaf) had no wires: the clock changes before the routing
leave them without wires although their pins end as they were, so that
the stage's comparison of pins does not count them as altered. The
delivered stage routes every trunk and every unrouted net again, which
hid this.

Trial f6z4
----------

The stage was split so that a restart need not repeat the clock changes:
``flow/eco.tcl`` now ends with the placed database, and a trunk step
routes in held sessions only the trunks, now with every net left without
wires counted as altered. A signal net in a trunk's violation loses its
wires, and it, the altered signal nets and the leaves are routed by the
signal pass as before, among nets that keep their guides. A trunk in a
violation with another trunk or with a supply net is routed again in the
next session, up to six. A first run released signal nets from violations
against ``VSS`` and ``VDD`` too, which left the trunks' shorts to the
supply straps in the channel at x 1,394 um, and was stopped.

.. list-table::
   :header-rows: 1

   * - session
     - trunks routed
     - violations by iteration
     - signal nets cleared
   * - 0
     - 580 of 953
     - 2,919, 1,272, 1,179, 813, 733, 707
     - 343 (with the 53 altered nets and leaves, 396)
   * - 1
     - 74
     - 644, 129, 77, 44, 40, 40
     - 9
   * - 2
     - 19
     - 420, 84, 46, 38, 38, 3
     - 0
   * - 3
     - 5
     - 203, 37, 17, 13, 13, 4
     - 1
   * - 4
     - 4
     - 77, 31, 19, 16, 15, 15
     - 2
   * - 5
     - 5
     - 48, 12, 17, 10, 10, 2
     - 0

The step took 13 minutes (03:45 to 03:58) and left two Metal4 spacing
violations between ``clknet_1_0_0_u_peak.u_word_gate.gated_clk`` and
``clknet_2_1_0_u_peak.request_clk`` at (1392.4, 852.2) um, at the east
edge of the channel, where the later passes do not route trunks again.
Neither sign-off's DRC nor the clock-trunk report finds anything there on
the final layout.
The small sessions cleared most of their violations only in the last
iteration. The same step with ten iterations a session, on a copy of the
placed database at six threads, ended after four sessions with one short
left, between ``clknet_1_1_0_u_peak.u_word_gate.gated_clk`` and a ``VDD``
strap on Metal4 at (1429.7, 1115.7) um, where a pin of that trunk lies
under the strap::

    held session 0: 656 violations, 321 signal nets cleared for the signal pass, 67 trunks routed again
    held session 1: 6 violations, 1 signal nets cleared for the signal pass, 5 trunks routed again
    held session 2: 1 violations, 0 signal nets cleared for the signal pass, 1 trunks routed again
    held session 3: 1 violations, 0 signal nets cleared for the signal pass, 1 trunks routed again

408 signal nets and leaves went to the signal pass, against 8,547 on f6y.
The later passes ran unchanged (03:58 to 05:25 at eight threads):

.. list-table::
   :header-rows: 1

   * - pass
     - f6z4
     - f6y
   * - signal pass, last markers
     - 594
     - 661
   * - antenna pass
     - 3 trunks with a new diode, 7 signal nets beside their pins
     - 2 and 9
   * - diode pass, setup at slow on the pass's own extraction, before and
       after sizing
     - -0.117 / +0.067 ns, 3 cells sized
     - -0.131 / +0.071 ns, 3 cells sized
   * - tidy trunk pass
     - 6 leaf buffers moved or copied, 1 trunk below Metal4, 4 feeding
       trunks, 104 nets cleared beside their pins
     - 6, 3, 4, 150
   * - leaf pass, antenna violations after it
     - 1 (``sum_value[4]``, cumulative ratio 237.9 against 200 on Metal4)
     - 0
   * - mend pass
     - 6 violations between two nets, 31 nets routed, none left
     - 11, 84, none left
   * - corner and port passes
     - no net too near a trunk corner; 1 antenna violation left
     - none; 0

Checks of f6z4
--------------

The project's clock checks on f6z4's routed database read::

    clock trunk report: 7597 trunk and 15703 leaf segments on 953 trunk and 1401 leaf nets, 12515 landing pads, 0 findings in build/flow/eco/reports/clock_trunk.rpt
    clk skew at slow, func mode: 0.619 ns over 5471 sinks (limit 0.600)
    FAIL: clk skew over the limit
    clock tree slew at slow, func mode: worst 0.352 ns at clkbuf_sinks_3513370/A over 11194 pins (limit 0.400)
    port registers at slow, func mode: 92 of them, worst 0.135 ns from the mean 2.905 ns at u_pair.rpt_score\[5\]$_DFF_PN0_ (limit 0.170)
    macro clock leads at slow, func mode: 0 of 9 macros outside 0.1 to 0.3 ns

The skew is read at typical and fast as 0.451 and 0.346 ns. f6y reads
0.571, 0.358 and 0.251 ns, and a clock-tree slew of 0.254 ns. The diode
pass trims the macro clock feeds against the skew on its own extraction:
on f6y it began at 0.607 ns and ended at 0.570 ns. On f6z4 it began at
0.649 ns and its kept trims left 0.621 ns, since the last one, which read
0.594 ns, put ``u_fft.u_bank0.u_macro``'s lead at 0.033 ns and was taken
back. Which of the trunks that f6z4 routed anew lengthened the tree was
not traced. A scratch count of the nets whose
wires differ from the frozen layout, by their sorted shapes, reads 1,301
and 4 new nets on f6z4, against 9,259 and 4 on f6y, where sign-off's
``frozen`` reads 9,262.

Sign-off on f6z4's results (``signoff run signoff/chirp_acq_eco.toml -D
results=build/flow/eco/results -j 10``, out folder
``build/signoff/chirp_acq_eco_f6z4`` of the trial's clone, 05:27 to
06:04) read::

    SIGNOFF FAIL chirp_acq_eco (not signed off): 29 passed; failed: antenna, rebuilt; not applicable: lock, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - f6z4
     - f6y
   * - nets rerouted (``frozen``)
     - 1,305
     - 9,262
   * - setup, slow, func
     - +0.032 ns
     - +0.030 ns
   * - hold, fast
     - +0.032 ns
     - +0.047 ns
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - antennas
     - 1 net (``sum_value[4]``, 216.93 against 200 on Metal4)
     - 0
   * - power
     - 31.98 mW
     - 31.97 mW (f6y2)

``rebuilt`` failed because the committed views are f6y's, which was
expected of a trial. Sign-off's ``clock_skew_ns`` reads 0.455 ns on
f6z4 and 0.447 ns on f6y2, while the own check over all 5,471 sinks of
``clk`` reads 0.619 and 0.571 ns.

What follows
------------

Held trunk sessions give an incremental stage its main part: on f6z4 the
trunks reached their pins by stacks among fixed neighbours, and only the
signal nets in their way were routed again. Three misses keep it from
replacing f6y's stage. The skew must be brought back under 0.6 ns on the
new trunk routes, for example by a trim pass that may also retune the
feeds that flow/eco_clock.tcl chose. The nets that the tidy pass clears
need an antenna check and repair before the later passes. And the trunk
sessions need more iterations (ten cleared the violations between trunks
above) and a way round a pin under a supply strap. Held signal sessions
(f6z3) did not converge in the form tried.
