Mend and corner passes after the leaf pass: runs f6x and f6y
===========================================================

Run f6w moved or copied the leaf buffers across the keep-out in the tidy
trunk pass and left one finding in the clock-trunk report, but sign-off's
routing check failed on 8 shorts among the signal nets round the moved
buffers' trunks (record "Leaf buffers across the keep-out: runs f6v and
f6w"). This record finds why the leaf pass left them, adds two passes after
it, and gives run f6y, the delivered layout: every own check passes, the
clock-trunk report is empty, and sign-off passes.

Why the leaf pass left shorts
-----------------------------

The leaf pass routes, in one call, the leaves of the moved buffers, the
signal nets cleared round the trunks' pins and the signal nets nearer than
double spacing to a trunk wire, under Metal4 and Metal5 obstructions over
the leaves' grown guides and over those trunk wires. The obstructions lie
over other nets' fixed metal, which the router counts as violations that it
cannot repair. Its report on f6w's second build holds 4,382 spacing
violations, one minimum-area violation and exactly 10,000 shorts: the
router writes at most 10,000 markers of a kind, so the report is cut off,
and it left out shorts that sign-off found. Of the 8 shorts of sign-off's
routing check, the report named 7 (with 4 spacing violations); the two
Metal3 shorts of ``net11505`` against ``_36407_`` and ``net9794`` at
(982.08, 545.16) and (982.08, 546.84) um, a wrong-way Metal3 piece across
two Metal3 wires, were already in the leaf pass's database but not in its
report. The trial mend pass of the earlier record routed only the nets that
the report named, so it could not see them, and routed with only the three
nets of those shorts it found no room between the neighbours' fixed wires.

The same cut-off explains the last finding, ``net10269``, whose Via4 landing
lay 0.065 um inside the obstruction round the 2 um Metal5 jog of
``clknet_5_23_0_u_combine.datapath_clk`` at (1465.02 to 1465.42, 551.68 to
553.76) um, with no line in the report: that marker was among those the
report did not hold, and the router had not repaired it among tens of
thousands of unrepairable ones.

The two passes
--------------

- Mend pass (``flow/eco_mend.tcl``, session of its own, no obstructions):
  the signal nets named in a violation between two nets of the leaf pass's
  report, and every signal net with metal on Metal2 to Metal4 within 2 um of
  such a violation, lose their wires and are routed again, six iterations.
  Each call's own report, which then holds only the trunks' read-back
  markers besides, gives the violations of the next, up to three calls.
- Corner pass (``flow/eco_corner.tcl``, session of its own): the signal nets
  nearer than double spacing to a trunk wire on Metal4 or Metal5, found
  again on the mend pass's database by the leaf pass's rule, lose their
  wires and are routed again under obstructions over those trunk wires grown
  by double spacing, which go afterwards.

Trials on f6w's leaf-pass database, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - router markers, first and last iteration
     - result
   * - mend, named nets only (earlier record), three calls
     - 12, then 3, then 3
     - 712 to 651; then 1,300 (read-back markers counted twice)
     - 9 of 11 violations cleared; two Metal3 shorts of ``net11505`` stay
   * - mend, named nets and those within 2 um, seven threads
     - 84 (12 named, 72 neighbours)
     - 1,098 to 649
     - no violation between two nets; the 649 markers are single-net
       read-back markers on trunks (``clknet_*``, ``delaynet_*``)
   * - corner, on that mend database, four threads
     - 1 (``net10269``)
     - 706 to 654
     - no signal net within double spacing of a trunk wire; one marker of
       a neighbour against the pass's own obstruction, which goes
       afterwards

Run f6x: the mend pass
----------------------

Commit f2c8467 restores the tidy passes of commit 1f44e64 (f6w) and adds the
mend pass between the leaf pass and the port pass. ``make signoff`` on the
clean clone of the earlier records resumed the stage at the mend pass (the
diode, tidy and leaf databases were f6w's, built from the same scripts at
eight threads). The mend pass routed the same 84 nets with the same
markers as the trial (1,098 to 649) and left no violation between two nets.
The clock-trunk report read 1 finding, ``net10269`` 0.355 um from the
trunk's jog, as on f6w. The run was stopped during its own checks, before
sign-off, to add the corner pass.

Run f6y: the corner pass
------------------------

Commit 962af76 adds the corner pass between the mend pass and the port pass.
``make signoff`` on the same clone (14:33 to 15:47) resumed at the corner
pass, which routed ``net10269`` again (706 to 654 markers) and left no signal
net within double spacing of a trunk wire. Its own checks:

.. list-table::
   :header-rows: 1

   * - check
     - f6y
     - f6u
   * - clock-trunk report
     - **0 findings** (953 trunk and 1,401 leaf nets; 6,677 trunk and
       16,272 leaf segments, 12,428 landing pads)
     - 7 findings
   * - clk skew, slow / typical / fast
     - 0.571 / 0.358 / 0.251 ns
     - the same
   * - clock tree slew, slow / typical / fast
     - 0.254 / 0.181 / 0.155 ns
     - the same
   * - port registers from the mean, slow / typical / fast
     - 0.148 / 0.074 / 0.055 ns
     - the same
   * - macro clock lead
     - all 9 within 0.1 to 0.3 ns (0.113 to 0.270 ns)
     - the same

Every other own check of ``make signoff`` passed, each failing on its
planted input. Its sign-off read::

    SIGNOFF FAIL chirp_acq_eco (not signed off): 30 passed; failed: rebuilt; not applicable: lock, levels, faults

``rebuilt`` failed only because the committed views, clock-trunk report and
pictures were still f6u's. Commit 677429a commits f6y's (``make
signed-views signed-picture``; the abstract is unchanged), and the
recorded sign-off on the same results (``signoff run
signoff/chirp_acq_eco.toml -D results=build/flow/eco/results -j 7 --record``,
out folder ``build/signoff/chirp_acq_eco_record``, 15:47 to 16:26) read::

    SIGNOFF PASS chirp_acq_eco: 30 passed; not applicable: lock, levels, faults, record

with ``rebuilt`` passing and 16 figures written to ``runs/signoff.csv``
(setup +0.029831 ns, hold +0.046525 ns, 31.97 mW, wire length 3.33891e6
um). From the sign-off of ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - f6y
     - f6u
   * - setup, function mode, slow
     - +0.030 ns (``u_combine.step4_valid`` to ``access_address1[4]``)
     - +0.031 ns, the same path
   * - setup, shift mode, slow
     - +1.312 ns
     - +1.312 ns
   * - hold, fast / typical / slow
     - +0.047 / +0.138 / +0.137 ns
     - the same
   * - routing: shorts, rule violations, opens
     - 0, 0, 0 of 60,364 signal nets
     - 0, 0, 0
   * - DRC, LVS
     - 0 markers (862 rules), clean
     - the same
   * - ECO size (``frozen``)
     - 4 cells added (the three leaf-buffer copies and f6u's one), 13
       resized, 6 moved, none removed, 9,262 nets rerouted
     - 1 added, 13 resized, 3 moved, 9,219 nets rerouted
   * - static IR drop
     - 0.131% (1.57 mV)
     - 0.131%
   * - power, workload
     - 31.97 mW
     - 32.0 mW
   * - wire length
     - 3,338,912 um
     - 3.33817e6 um (as recorded)

The checks' own lines on f6y (``make signoff``, ECO build)::

    clk skew at slow, func mode: 0.571 ns over 5471 sinks (limit 0.600)
    clk skew at typ, func mode: 0.358 ns over 5471 sinks (limit 0.600)
    clk skew at fast, func mode: 0.251 ns over 5471 sinks (limit 0.600)
    clock tree slew at slow, func mode: worst 0.254 ns at ANTENNA_129/A over 11194 pins (limit 0.400)
    clock tree slew at typ, func mode: worst 0.181 ns at clkbuf_sinks_3513370/A over 11194 pins (limit 0.400)
    clock tree slew at fast, func mode: worst 0.155 ns at clkbuf_sinks_3513370/A over 11194 pins (limit 0.400)
    clock trunk report: 6677 trunk and 16272 leaf segments on 953 trunk and 1401 leaf nets, 12428 landing pads, 0 findings in build/flow/eco/reports/clock_trunk.rpt
    port registers at slow, func mode: 92 of them, worst 0.148 ns from the mean 2.877 ns at u_pair.read_pointer\[1\]$_DFFE_PN0P_ (limit 0.170)
    macro clock leads at slow, func mode: 0 of 9 macros outside 0.1 to 0.3 ns

and sign-off's (``build/signoff/chirp_acq_eco/report.json``): mean ``clk``
arrival 2.630 ns slow, 1.644 ns typical, 1.154 ns fast (``pclk`` 1.155,
0.722, 0.504 ns); clock-pin slew at typical 75.8 ps; in both modes at every
corner 0 pins over the slew, capacitance and fanout limits, the worst data
slew ``wire7786/A`` 0.767 ns at slow (limit 0.8 ns) and the worst fanout 6
of 8 on a clock buffer; the worst of setup, output setup and recovery at
typical and fast +2.471 and +3.349 ns in function mode, +4.396 and +5.884
ns in shift mode.

The leaf-buffer moves of f6w and the two new passes thus close the
clock-trunk report without a cost in slack, and the stage stays within the
ECO goals (at most 20 cells added, 10,500 nets rerouted). The stage still
routes every trunk again and 9,262 nets in all, so it is not incremental
(``signoff/pending``).

A clean rebuild
---------------

``make signoff`` on a fresh clone (another folder under ``/var/cache``),
from an empty build folder, at eight threads beside other runs: commit
e528db4 ran the flow and the ECO stage up to the diode pass (13:50 to
16:27), and was stopped as its tidy pass began, since its tidy passes were
f6u's; its diode-pass database was equal to f6y's byte for byte. Resumed at
commit 0a65fc0 (the stage of commit 962af76 with one comment changed), make
ran the tidy, leaf, mend, corner and port passes, the hand-off and every
check (16:29 to 18:13). The trunk pass's database differed from f6y's in its
bytes but not in its DEF; the likely cause, not traced further, is that the
pass sorts some lists of nets by OpenROAD's handle strings (``lsort``),
whose order can change from one session to the next. The results were
f6y's: netlist, DEF, abstract, timing views and SDC equal
byte for byte, parasitics and GDS equal but for their dates. The mend pass
again routed 84 nets and left no violation between two nets, and the
corner pass routed ``net10269``. Every own check passed, the clock-trunk
report with 0 findings, and sign-off read::

    SIGNOFF PASS chirp_acq_eco: 31 passed; not applicable: lock, levels, faults
