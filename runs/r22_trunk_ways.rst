ECO trunks over displaced signal metal: runs f6z5 to f6z7
=========================================================

Trial f6z4 routed the trunks in held sessions, where every other net is
fixed metal, and reached sign-off with 1,305 nets rerouted, but its clk
skew read 0.619 ns at the slow corner against 0.6 and one net broke the
antenna rule. These runs keep its structure and fix the causes. f6z7 is
the delivered layout.

Cause of the skew
-----------------

The arrivals of every ``clk`` sink on f6y's and f6z4's final layouts,
compared sink by sink at the slow corner, put the late side on two
branches. On f6z4 30 registers of the combiner arrived 0.108 ns later,
since ``clknet_5_17_0_u_combine.datapath_clk`` ran 71 um longer than on
f6y, and the u_pair branch arrived 0.035 to 0.043 ns later. There the net
from the ``clk`` port buffer to the tree's root (``net13324``) ran in 23
jogs between Metal4 and Metal5, zig-zagging in the channel at x 1,297 to
1,312 um, where f6y's ran straight up x 1,366 um, with 43 um and 16 vias
more (``clkbuf_0_clk`` 0.153 to 0.177 ns at slow), and
``clknet_leaf_13_clk`` took 138 vias for f6y's 73 (a slot gate 0.025 ns
later). The held sessions held each signal net's Metal4 and Metal5 wires
too, so the trunks went round them.

Fixes
-----

- The held sessions hold signal nets only below Metal4
  (``flow/eco_held.tcl``). Their 34,409 shapes on Metal4 and Metal5 are
  left out, so that the trunks take the straight ways. After the sessions
  the trunk step clears every signal net whose metal on Metal4 or Metal5
  lies within double spacing of a new trunk's metal (708 nets), and the
  signal pass routes them with the rest. Nets on ports are held whole.
- Ten router iterations a session instead of five.
- The mend pass repairs antennas before its first call
  (``flow/eco_mend.tcl``): the leaf pass routes the nets that the tidy
  pass cleared and repairs none, and on f6z5 as on f6z4 it left
  ``sum_value[4]`` over the Metal4 ratio. Diodes come from
  ``repair_antennas``, and the signal nets within 0.6 um of their pins
  are routed with the mend's own nets. A first form that repaired after a
  routing call, in the same session, left four nets near the diodes
  without wires, a trunk among them (a test on f6z4's leaf-pass database).
  The final form, on the same database, left no antenna violation and
  every net routed.
- A setup pass on the routed layout (``flow/eco_setup.tcl``), added after
  f6z5's sign-off, described below.

Trunk step of f6z5
------------------

::

    trunks routed: 580 of 953; signal nets and leaves cleared: 53
    held session 0: 466 violations, 208 signal nets cleared for the signal pass, 58 trunks routed again
    held session 1: 3 violations, 1 signal nets cleared for the signal pass, 2 trunks routed again
    held session 2: 0 violations, 0 signal nets cleared for the signal pass, 0 trunks routed again
    signal nets with metal on Metal4 or Metal5 within double spacing of a new trunk, for the signal pass: 708
    trunks routed in the held sessions: 607; signal nets and leaves for the signal pass: 970

The step took 12 minutes (06:50 to 07:02 at eight threads), three
sessions against f6z4's six, and left no violation. After it the wires of
all 953 trunks are 3.6 mm shorter than on f6y's final layout and have 131
vias fewer, where f6z4's final trunks had 550 more. ``net13324`` reads 692 um and 24 vias (f6y 691
and 23).

.. list-table::
   :header-rows: 1

   * - pass
     - f6z5
     - f6z4
   * - signal pass, last markers
     - 529
     - 594
   * - antenna pass
     - 3 trunks with a new diode, 7 signal nets beside their pins
     - 3 and 7
   * - diode pass, setup at slow on its own extraction, before and after
       sizing
     - -0.198 / +0.069 ns, 2 cells sized
     - -0.117 / +0.067 ns, 3 cells sized
   * - diode pass, clk skew trim
     - 0.608 to 0.598 ns (the earliest feeds, of ``u_acc2`` and
       ``u_acc0``, have no slower master)
     - 0.649 to 0.621 ns
   * - tidy trunk pass
     - 6 leaf buffers moved or copied, 4 feeding trunks, 102 nets cleared
     - 6, 4, 104
   * - leaf pass, antenna violations after it
     - 1 (``sum_value[4]``)
     - 1 (``sum_value[4]``)
   * - mend pass
     - ``sum_value[4]`` repaired, 11 nets beside its diodes; 5 violations
       between two nets, three calls of 43, 17 and 13 nets
     - no repair; 6 violations, 31 nets, none left

Each of the mend's calls reported a Metal2 short between ``_36123_`` and
``net9951`` at (1041.55, 599.66) um. The two nets overlap there in the
leaf pass's database, which its report had not listed, and no longer in
the mend pass's; sign-off's DRC finds nothing there.

Sign-off of f6z5
----------------

``signoff run signoff/chirp_acq_eco.toml -D results=build/flow/eco/results
-j 8 --record`` in the run's clone (09:03 to 09:38) read::

    SIGNOFF FAIL chirp_acq_eco (not signed off): 29 passed; failed: slack; not applicable: lock, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.051758 ns (at least 0), u_combine.step4_valid$_DFF_PN0_/Q to u_combine.access_address1[4]$_DFFE_PP_/D; 2 of 12198 endpoints miss, by 0.08536 ns in all

The failing path is the combiner path through fourteen wire buffers that
the diode pass sizes. There ``wire7977`` took 0.6225 ns with the wire
before it, against 0.5362 ns on f6y: that net, 1.2 mm from ``wire7978``
on Metal2, Metal3 and Metal5, was routed again after the sizing with 36
vias for f6y's 24. The own checks read clk skew 0.598, 0.364 and 0.270 ns
at slow, typical and fast, clock-tree slew 0.263 ns, port registers
0.154 ns from the mean at slow, 0 findings in the clock-trunk report, and
one macro outside its lead: ``u_combine.u_acc2`` led its flops by
0.308 ns against the plan's 0.3, since ``clknet_leaf_13_clk``, 1,937 um
on f6y, now runs 1,377 um and feeds it sooner.

Setup pass: runs f6z6 and f6z7
------------------------------

The setup pass extracts the routed layout in a session of its own and, on
that extraction, first adds a ``sg13g2_buf_1`` between a macro's feed and
its clock pins while the skew is over 0.58 ns with a macro clock pin
earliest, or a macro leads by more than 0.3 ns, as long as its lead stays
at least 0.11 ns and its slacks hold, as the trim does with masters. It
then sizes the cells on paths within 0.1 ns of failing at slow, and the
nets of both and their neighbours are routed in one call::

    u_combine.u_acc2.u_macro (earliest sink at 2.580 ns, skew 0.598 ns): sg13g2_buf_1 after clkbuf_macro_u_combine.u_acc2.u_macro, lead 0.308 to 0.209 ns, skew 0.598 to 0.598 ns, setup 0.464 to 0.372 ns, hold 0.172 to 0.131 ns
    u_combine.u_acc0.u_macro (earliest sink at 2.580 ns, skew 0.598 ns): sg13g2_buf_1 after clkbuf_macro_u_combine.u_acc0.u_macro, lead 0.251 to 0.152 ns, skew 0.598 to 0.587 ns, setup 0.437 to 0.345 ns, hold 0.166 to 0.125 ns
    u_input.u_raw0.u_macro (earliest sink at 2.591 ns, skew 0.587 ns): sg13g2_buf_1 after clkbuf_macro_u_input.u_raw0.u_macro, lead 0.205 to 0.068 ns, skew 0.587 to 0.568 ns, setup 0.632 to 0.463 ns, hold 0.253 to 0.169 ns: taken back
    cells sized: 3 (wire7977 sg13g2_buf_4 to sg13g2_buf_8, fanout6963 sg13g2_buf_1 to sg13g2_buf_2, fanout6879 sg13g2_buf_1 to sg13g2_buf_2)

The pass's own timer read -0.181 ns of setup at slow before the sizing
and +0.101 ns after it, where sign-off read -0.052 ns on f6z5's layout,
so its margin of 0.1 ns is wider than it needs to be.

Two runs of the pass before f6z6, placed after the port pass, failed. The
first left the lead buffers' input nets unrouted, since the router leaves
a new net without guides alone; with guides over the pins' global-routing
cells, a second routed them, but its routing call dropped the Metal4 run
from the ``pclk`` pin, as a later pass had done before the port pass
existed, and the final extraction of ``pclk`` had no connections
(STA-1670, "syntax error" in the SPEF). The pass now comes before the port
pass. f6z6 then routed, and sign-off's timing of it (the run was stopped
after the timing checks, at 10:41) read setup +0.064 ns at slow and hold
+0.050 ns at fast; its own checks read clk skew 0.587, 0.347 and 0.242 ns
at slow, typical and fast, and 5 findings in the clock-trunk report. A net
from a feed to its lead buffer drives no sink, so it is a trunk, and the
pass's call had routed both on Metal2 and Metal3. In f6z7 such a net gets
the rule of the trunk that drives the feed and is routed alone in a held
session before the call::

    lead trunks routed: 2; signal nets that they meet, routed again: 2 (u_combine.access_address2\[5\] net16522)

Sign-off and checks of f6z7
---------------------------

The stage of f6z7 resumed in the run's clone from f6z5's corner-pass
database at the setup pass (10:36 to 11:07 with the port pass and the
views). ``signoff run signoff/chirp_acq_eco.toml -D
results=build/flow/eco/results -j 10 --record`` (11:08 to 11:47, beside the
own checks) read::

    SIGNOFF PASS chirp_acq_eco: 30 passed; not applicable: lock, levels, faults, record

The own checks of ``make signoff`` (floorplan, four-state reset, clocks and
their planted faults, abstract, views, kit, scan shift and keep-out power,
each with its failing input) were run one by one on the same build and all
passed::

    clk skew at slow, func mode: 0.587 ns over 5471 sinks (limit 0.600)
    clock tree slew at slow, func mode: worst 0.263 ns at clkbuf_sinks_3513370/A over 11198 pins (limit 0.400)
    clock trunk report: 6397 trunk and 15737 leaf segments on 955 trunk and 1401 leaf nets, 12565 landing pads, 0 findings in build/flow/eco/reports/clock_trunk.rpt
    port registers at slow, func mode: 92 of them, worst 0.154 ns from the mean 2.871 ns at u_pair.rpt_valid$_DFFE_PN0P_ (limit 0.170)
    macro clock leads at slow, func mode: 0 of 9 macros outside 0.1 to 0.3 ns

.. list-table::
   :header-rows: 1

   * - figure
     - f6z7
     - f6z5
     - f6y
   * - nets rerouted (``frozen``)
     - 2,078
     - 2,058
     - 9,262
   * - nets whose shapes differ from the frozen layout (own count)
     - 2,072 and 6 new
     - 2,054 and 4 new
     - 9,259 and 4 new
   * - setup, slow, func
     - +0.057 ns
     - -0.052 ns
     - +0.030 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
     - +0.047 ns
   * - clk skew, slow, typical, fast
     - 0.587, 0.347, 0.242 ns
     - 0.598, 0.364, 0.270 ns
     - 0.571, 0.358, 0.251 ns
   * - macro clock leads
     - 0.117 to 0.205 ns
     - 0.117 to 0.308 ns
     - 0.113 to 0.270 ns
   * - clock-trunk report
     - 0 findings
     - 0 findings
     - 0 findings
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - cells added, resized
     - 6, 16
     - 4, 14
     - 4, 13
   * - power
     - 31.97 mW
     - 31.97 mW
     - 31.97 mW

Sign-off counts 2,078 nets rerouted, where the stage's passes select about
1,800 by the sum of their own counts: the 607 trunks of the held sessions,
the 970 nets of the signal pass, and the nets cleared beside new pins in the
tidy, mend, diode and setup passes. The rest are nets whose wires the
router moves in the passes where every net that is not held keeps its
guides, so the stage is not yet incremental, and the row ``eco_stage``
stays in ``signoff/pending``.

Not run or not checked
----------------------

- No ``make signoff`` from an empty build folder had rebuilt f6z7 when this
  record was written; one did later (the record "Clean rebuild of run f6z7:
  make signoff from an empty build folder"). The
  run's clone began with f6z4's build, whose flow databases are f6's and
  whose placed ECO database this commit's ``flow/eco.tcl`` writes, and each
  pass ran once at eight threads. The stamps of every ECO pass in that build
  match this commit's scripts. A second run of the setup pass, the port
  pass and the views from the same corner-pass database, in a copy of the
  build at commit 9b619fc (11:50 to 12:19, eight threads, beside a CI run),
  wrote the setup-pass and routed databases, DEF, netlist, SDC, abstract and
  both timing views byte for byte as f6z7's. The earlier passes were not
  repeated.
- f6z6's sign-off was stopped after its timing checks, and its DRC, LVS and
  power were not read.
- The mend pass's last call reported the stale Metal2 short above, which
  sign-off's DRC does not find; the pass does not tell stale markers from
  real ones.
- The setup pass's margin of 0.1 ns was chosen on one run's difference
  between its timer and sign-off's, and was not varied.
