Clean rebuild of run f6z7: make signoff from an empty build folder
====================================================================

Run f6z7, the delivered layout, was built in a scratch clone whose ECO stage
resumed from f6z4's placed database. This run rebuilds it with one
uninterrupted ``make signoff`` on a fresh clone of commit eb15b8c, whose
build folder started empty, at eight threads. A clone of the next commits
ran ``make ci`` (about 23 minutes) and a whole sign-off at five jobs beside
it for part of the time.

Stages
------

Times are the end times of each stage's log, from the start of ``make
signoff`` at 12:46:28.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - kit, synthesis, floorplan, scan, power grid, placement
     - 12:54
     - 8
   * - clock tree and repair
     - 13:06
     - 12
   * - global route
     - 13:35
     - 29
   * - detailed route and the flow's final database
     - 14:30
     - 55
   * - ECO placement of the change (``flow/eco.tcl``)
     - 14:57
     - 27
   * - trunk step, three held sessions
     - 15:06
     - 9
   * - signal, antenna and diode passes
     - 15:42
     - 36
   * - tidy and leaf passes
     - 15:59
     - 17
   * - mend pass
     - 16:25
     - 26
   * - corner pass, extraction, setup pass, port pass
     - 16:42
     - 17
   * - final database, GDS, three timing views, abstract
     - 16:44
     - 2
   * - own clock checks and the other own checks
     - 16:54
     - 10
   * - ``signoff run signoff/chirp_acq_eco.toml`` (its DRC 26 minutes),
       then the keep-out power check
     - 17:20
     - 26

Result
------

Every database and hand-off file equals the one of f6z7 byte for byte
(``cmp`` against the scratch clone's build): the flow's ``5_2_detail_route.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc``; each
database of the ECO stage (placed, trunks, signal, antenna, diode, tidy,
leaf, mend, corner, setup) and its held-session DEFs; the ECO results
``5_2_detail_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``6_final.sdc``; the three timing views and the abstract of commit eb15b8c.
The parasitics differ only in their ``*DATE`` line and the GDS in its header
date. The flow's ``5_1_global_route.odb`` differs from the scratch clone's
copy in 8 bytes of its size, while its instances, nets, non-default rules
and every routing guide are equal (a dump of both), and every database
after it is equal.

``make signoff`` ended with exit status 0 after 274 minutes (12:46:28 to
17:20:46). Its sign-off read::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  lvs          13 of 13 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS chirp_acq_eco: 31 passed; not applicable: lock, levels, faults

``lock`` reads not applicable there because the clone lies outside the
project's workspace, where the specification's lock is not found beside it;
the sign-off of commit 9d95fc6 in the project's own checkout passed it. The
``record`` check compared the run's figures with ``runs/signoff.csv`` of
f6z7 and found all within 2%. Every own check in the target passed, each
with its failing input where it has one: the floorplan check (28 items), the
four-state reset simulation, clk skew 0.587 / 0.347 / 0.242 ns at slow,
typical and fast, clock tree slew 0.263 ns at slow, the clock-trunk report
(0 findings on 955 trunk and 1,401 leaf nets; its planted Metal2 jog and the
four planted wire faults fail it), the port registers (0.154 ns at slow),
the macro leads (0 of 9 outside 0.1 to 0.3 ns; the check has no planted copy
in the target and failed on f6z5's layout), the LEF check, the views at slow
and fast (the typical view's check joined after this commit), the run-time
kit (six planted loosenings), the scan shift of all eight chains and the
keep-out power check.

Commits after eb15b8c change no script of the flow or of the ECO stage, and
none that writes the routed database, the netlist, the parasitics or the
timing views. They add the snapshot proof, the antenna areas of the abstract
and their check, the typical view's check and committed copy, the ECO goal
of at most 2,200 rerouted nets, and documents. Their sign-off (``signoff run
signoff/chirp_acq_eco.toml --record`` of commit 9d95fc6 on f6z7's build, in
the project's checkout) read SIGNOFF PASS (31 checks, ``lock`` among them;
2,078 nets rerouted against the new goal; the record's 16 figures written
equal to those before), and ``--only rebuilt`` of commit 5c3bac2 passed its
5 items, the typical view and the abstract with its antenna areas among
them. Since the rebuilt databases equal f6z7's byte for byte, those results
hold for the rebuild too. This commit's abstract script, run on the
rebuild's own final database, wrote the committed abstract again, equal but
for its header line, which names the database's path.
