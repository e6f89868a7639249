ECO tidy passes on run f6s: run f6t
===================================

Run f6s left 70 findings in the clock-trunk report: 15 trunk wires on
Metal2 and Metal3 on three trunks that the diode pass routed among the other
nets, 38 leaf wires on Metal4 and Metal5, and 17 trunk wires nearer than
double spacing (0.42 um) to a signal net, at their corners. This record adds
two tidy passes after the diode pass of the ECO stage
(``flow/eco_tidy.tcl``) and gives run f6t: the databases of f6s up to the
diode pass, then the tidy passes and the port pass of this commit.

The passes
----------

.. list-table::
   :header-rows: 1

   * - pass
     - what it routes
   * - trunk
     - each trunk with wires on Metal2 or Metal3, alone with Metal4 as the
       lowest layer, after the signal nets with metal within 0.6 um of its
       pins lose their wires; a trunk that then breaks the antenna rule or
       comes nearer than double spacing to another net gets its earlier
       wires back
   * - leaf
     - in one call: the leaves with wires on Metal4 or Metal5 and the leaves
       cleared in the trunk pass, with an obstruction 1 um wider than each
       such wire on its layer; the signal nets cleared in the trunk pass;
       the signal nets nearer than double spacing to a trunk wire on Metal4
       or Metal5, each such trunk wire covered by an obstruction grown by the
       layer's spacing; and any net that an earlier pass left without wires

What the trials found
---------------------

The trials ran on the databases of f6s on the clean clone of the previous
record, from earlier working copies of ``flow/eco_tidy.tcl``; the first trial
ran on a copy of f6s's databases in the main checkout's build.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - all tidy steps in one OpenROAD session (trunks, antenna rounds,
       leaves, signal nets)
     - the router's later calls counted the trunks' read-back markers again
       each time (654, then 3,198, 5,747 and 11,062), each iteration slower;
       the leaves' layer range of the later call was not applied (35 leaves
       with Metal4 wires afterwards), and the session ended with a net
       unrouted. Every later trial has one routing call per session
   * - a highest routing layer of Metal3 for the leaves, in a session of
       their own
     - the router stops before it starts: ``DRT-0415 Net clk already has
       routes`` (nets with wires above the highest layer); the option
       ``-top_routing_layer`` is refused as deprecated (``DRT-0510``)
   * - leaves under obstructions 1 um wider than their Metal4 and Metal5
       wires, in a pass of their own
     - 34 leaves with such wires down to 12 (first round), 13 to 11 in a
       second round with both rounds' obstructions
   * - the signal nets routed in a pass after the leaves'
     - sign-off's routing check of that trial's layout (``--only
       routing,antenna,drc,lvs``) found two shorts on Metal2, each between a
       leaf of the leaf passes and a signal net of the later pass. Leaves and
       signal nets now route in one call, and the second leaf round is
       dropped
   * - trunks routed alone with their diodes placed by ``repair_antennas``
     - the trimmed trunk ``clknet_3_3_0_clk_regs`` runs 330 um on Metal4
       into the input of ``clkbuf_macro_u_fft.u_bank0.u_macro``
       (``sg13g2_buf_4``): Metal4 ratio 441 against 200. The router joined
       both diodes beside the pin on Metal5, above the run, where they do
       not count, and one more round (margin 50%) placed one diode again.
       The trunk now keeps its earlier wires
   * - nets cleared for a trunk's via stacks, with their guides held
     - the router routed them anyway, in the same call (55 of 66 had wires
       afterwards, with shorts against other nets in the next pass's
       markers), so a net without wires is routed by any call. The passes
       that route such nets take their wires first
   * - the trunk pass's call
     - it left the tie net ``net651`` on a BIST pin of
       ``u_fft.u_bank0.u_macro`` without wires; the space pass now routes
       every net left without wires
   * - trunks routed alone, judged by the clock-trunk report
     - ``clknet_3_2_0_clk_regs`` reached its pin by a Metal4 jog 0.08 um
       from the trunk ``clknet_5_8_0_clk_regs``; the router's markers did
       not single it out among the read-back markers. A trunk that comes
       nearer than double spacing to another net now keeps its earlier
       wires
   * - after f6t: leaves under Metal4 and Metal5 obstructions over their
       whole guides, less 1.5 um round every pin of their cells (a working
       copy of the leaf pass, on f6t's trunk-pass database, in a build
       folder of its own)
     - no DRT-1231 this time; 32 leaves with such wires down to 8, and the
       clock-trunk report run on that pass's database read 17 findings (12
       leaf wires on 8 leaves, the same 4 trunk wires and one corner). The
       router's markers there held only the phantom ones and those of the
       obstructions against fixed metal. Not built further nor signed off;
       not in this commit's stage
   * - signal nets beside trunk corners, under obstructions grown by the
       layer's spacing
     - 14 nets nearer than double spacing to a trunk wire down to one,
       ``net10269``, 0.355 um from a Metal5 piece of
       ``clknet_5_23_0_u_combine.datapath_clk`` next to its flop's pin

Run f6t
-------

The clean clone of the previous record (``make final`` of f6 byte for byte,
the ECO stage's databases up to the diode pass those of f6s) was brought to
commit d94ba1d, and ``make eco`` ran the two tidy passes, the port pass and
the hand-off views (23:34 to 23:57 at eight threads: trunk pass 6.5 min,
leaf pass 9 min, port pass 6 min). ``make signed-views`` and ``make
signed-picture`` then wrote the committed views and pictures, and both
``make signoff`` and ``signoff run signoff/chirp_acq_eco.toml --record``
(out folder ``build/signoff/chirp_acq_eco_record``) ran on that build.

From the passes' logs::

    trunks with wires on Metal2 or Metal3: 3 (clknet_3_2_0_clk_regs clknet_3_3_0_clk_regs delaynet_96_clk)
    clknet_3_2_0_clk_regs routed alone lies nearer than double spacing to clknet_5_8_0_clk_regs
    trunks that keep their old wires (antenna rule, spacing, or unrouted alone): 2 (clknet_3_2_0_clk_regs clknet_3_3_0_clk_regs)
    leaves routed again: 37; signal nets cleared in the trunk pass: 58; other nets without wires: 0 ()
    signal nets within double spacing of a trunk wire on Metal4 or Metal5: 9 (...)
    obstructions: 38 over leaf wires, 19 over trunk wires
    after the pass: leaves with wires on Metal4 or Metal5: 13 (...)
    after the pass: 1 nets within double spacing of a trunk wire (net10269)
    nets with antenna violations after the leaf pass: 0

Router violations by iteration (the trunks' read-back markers, 654 to 660,
are in every count; the leaf pass's others are its obstructions against the
trunks' and other nets' fixed metal, which go with the obstructions):

.. list-table::
   :header-rows: 1

   * - pass
     - violations by iteration
   * - trunk
     - 669, 654, 654, 654
   * - leaf
     - 1,795, 856, 831, 800, 800, 800, 800
   * - port
     - 660, 660, 660, 660

The clock-trunk report (``make clock-trunk``) lists 21 findings (f6s: 70)::

    # 953 trunk and 1398 leaf nets, 21 findings
    trunk clknet_3_2_0_clk_regs: Metal3 segment (211.580 1222.940) (216.100 1223.140) is off Metal4/Metal5, 4.320 um long
    trunk clknet_3_3_0_clk_regs: Metal3 segment (811.100 1301.060) (813.700 1301.260) is off Metal4/Metal5, 2.400 um long
    leaf clknet_3_7_0_u_pair.slot\[3\].slot_clk: Metal4 segment (2062.940 806.300) (2063.140 855.640) is off Metal2/Metal3, 49.140 um long
    trunk clknet_5_23_0_u_combine.datapath_clk: Metal5 segment (1465.020 551.680) (1465.420 553.760) is 0.355 from net10269, below 0.420

.. list-table::
   :header-rows: 1

   * - class
     - f6t
     - f6s
   * - trunk wires on Metal2 or Metal3
     - 4, on the two trunks that keep the diode pass's wires
     - 15 on three trunks
   * - trunk wires nearer than 0.42 um to another net
     - 1 (``net10269``)
     - 17, to eight signal nets
   * - leaf wires on Metal4 or Metal5
     - 16, on 13 leaves
     - 38, on 32 leaves

Sign-off of run f6t, ``signoff run signoff/chirp_acq_eco.toml --record``::

    SIGNOFF PASS chirp_acq_eco: 30 passed; not applicable: lock, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f6t
     - f6s
   * - setup WNS, func, slow
     - +0.030 ns
     - +0.028 ns
   * - setup WNS, shift, slow
     - +1.312 ns
     - +1.312 ns
   * - hold WNS, fast (func and shift)
     - +0.047 ns
     - +0.047 ns
   * - hold WNS, typical and slow
     - +0.138 ns, +0.137 ns
     - +0.138 ns, +0.137 ns
   * - clock-pin slew at typical
     - 76 ps
     - 76 ps
   * - port registers from the mean (sign-off)
     - 0.167 ns
     - 0.170 ns
   * - DRC, LVS, antennas, routing
     - 0, clean, 0, clean
     - 0, clean, 0, clean
   * - static IR drop
     - 0.131% (1.57 mV)
     - 0.131% (1.57 mV)
   * - power, workload
     - 31.98 mW
     - 31.98 mW
   * - cells added, resized, moved, removed
     - 1, 13, 3, 0 (28 antenna diodes not counted)
     - 1, 13, 3, 0
   * - nets rerouted
     - 9,219
     - 9,210
   * - wire length
     - 3,338,077 um
     - 3,338,020 um

Own checks of ``make signoff`` on f6t:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - clk skew, limit 0.6 ns
     - 0.571 ns
     - 0.356 ns
     - 0.251 ns
   * - port registers from the mean, limit 0.17 ns
     - 0.151 ns
     - 0.076 ns
     - 0.056 ns
   * - clock tree slew, limit 0.4 ns
     - 0.254 ns
     - 0.183 ns
     - 0.156 ns
   * - macro clock lead, 0.1 to 0.3 ns
     - 0 of 9 outside (0.113 to 0.272 ns)
     -
     -

``make signoff`` on the same clone (00:05 to 00:42) ran the project's checks
and its own sign-off (out folder ``build/signoff/chirp_acq_eco``), which read
``SIGNOFF PASS chirp_acq_eco: 31 passed`` with ``record`` within 2%. The
keep-out power check passed (ring 1.791 times as dense as the rest, 77th
percentile), the views check passed at both corners (largest judged
difference 7.7 ps at slow, 2.8 ps at fast), as did the abstract check, the
scan shift of all eight chains, the run-time kit check, the clock checks
above and each check's planted failing input. The clock-trunk report is the
one own check that misses, so ``make signoff`` fails on it, and release 1.0
is not declared.

Uninterrupted ``make signoff`` of f6s
-------------------------------------

A fresh clone of commit 9d1d70f (the ECO stage of run f6s) ran ``make
signoff`` from an empty build folder at eight threads, without a stop, in
183 minutes (20:12 to 23:15). Its routed ECO database, netlist, DEF and
abstract were byte for byte those of f6s, and its GDS differed only in the
dates that the writer stamps. Its sign-off read ``SIGNOFF PASS
chirp_acq_eco: 31 passed``, ``record`` with 18 of 18 figures within 2% of
the recorded ones, and of the project's checks only the clock-trunk report
failed (70 findings), so ``make signoff`` ended with an error. No
uninterrupted run of this commit's stage, with the tidy passes, has been
made.

The committed clock-trunk report
--------------------------------

``make signed-views`` now also copies the report that ``make clock-trunk``
writes from the ECO build to ``doc/clock_trunk.rpt``, and
``signoff/chirp_acq_eco.toml`` compares the two under ``rebuilt``. On f6t,
``signoff run signoff/chirp_acq_eco.toml --only rebuilt`` passed (4 of 4
items), and failed on a copy of the committed report with its last line
taken out (``doc/clock_trunk.rpt: differs from
build/flow/eco/reports/clock_trunk.rpt``). The full sign-off runs above ran
before this entry was added; a full run of commit ff980ac's configuration on
the same build afterwards (``signoff run signoff/chirp_acq_eco.toml``, out
folder ``build/signoff/chirp_acq_eco_final``) read ``SIGNOFF PASS
chirp_acq_eco: 31 passed``, ``rebuilt`` 4 of 4 and ``record`` within 2%.
