Release notes
=============

Release 1.0 (draft)
-------------------

This is a draft of release 1.0 of ``chirp_acq``, the preamble acquisition
engine, for chip integration. Its views are built from run f6z7h in
``build/flow/feco``, which is the final routed database: the functional ECO
that keeps the settings holding register's clock gate closed while
``presetn`` is asserted (``eco/hold_gate_reset.patch``), on the final
database of run f6z7, the ECO stage with its trunks routed in held sessions
and its setup pass on the routed database of run f6 (the flow of commit
05cc914). Its sign-off with ``signoff/chirp_acq_feco.toml``, out folder
``build/signoff/chirp_acq_feco_record``, passed every check, and the
recording run added its figures to ``runs/signoff.csv``. Every own check
passes on it, and its clock-trunk report is empty. The release remains a draft while
``signoff/pending`` holds rows (the ECO stage still reroutes more nets than
it selects, mutant survivors stay listed, and the crossing proof's ratio
task with ``rst_n`` free fails for the statistics crossing) and ``signoff
run --release`` has not been run; the items are listed in the integration
notes (Open items). The committed views in ``signoff/views`` are those of
run f6z7h, and the sign-off check ``rebuilt`` compares them with the ones
the run built.

Deliverables
------------

``make signoff`` writes the delivered results to ``build/flow/feco/results``
(``RESULTS``), the ECO stage's to ``build/flow/eco/results`` and the flow's
own to ``build/flow/results``. The sizes are those of run f6z7h.

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
     - size, run f6z7h
   * - routed layout
     - ``RESULTS/6_final.gds``
     - ``make feco``
     - 66,841,852 bytes
   * - abstract
     - ``signoff/views/chirp_acq.lef``, from ``RESULTS/chirp_acq.lef``
     - ``make feco``, ``make signed-views``
     - 61,131 bytes, with the antenna areas of the signal pins
   * - timing view, slow corner
     - ``signoff/views/chirp_acq_slow.lib``, from
       ``RESULTS/chirp_acq_slow.lib``
     - ``make feco``, ``make signed-views``
     - 152,820 bytes
   * - timing view, typical corner
     - ``signoff/views/chirp_acq_typ.lib``, from
       ``RESULTS/chirp_acq_typ.lib``
     - ``make feco``, ``make signed-views``
     - 152,818 bytes
   * - timing view, fast corner
     - ``signoff/views/chirp_acq_fast.lib``, from
       ``RESULTS/chirp_acq_fast.lib``
     - ``make feco``, ``make signed-views``
     - 152,826 bytes
   * - netlist, without filler cells
     - ``RESULTS/6_final.v``
     - ``make feco``
     - 6,869,200 bytes
   * - parasitics, slow, typical and fast
     - ``RESULTS/6_final_slow.spef``, ``6_final_typ.spef``,
       ``6_final_fast.spef``
     - ``make feco``
     - 58,713,170, 58,723,995 and 58,750,141 bytes
   * - constraints, every mode and corner
     - ``constraints/chirp_acq.sdc`` with ``eco/hold_gate_reset.patch``
       (``build/feco_src/constraints/chirp_acq.sdc``)
     - committed, patched by ``make feco-sources``
     - 6,947 bytes
   * - constraints as the flow last read them
     - ``RESULTS/6_final.sdc``
     - ``make feco``
     - 143,766 bytes
   * - kit tightening
     - ``scripts/tighten_kit.tcl``, described in the run-time kit document
     - committed, run by ``make kit``
     - 3,142 bytes
   * - pin order
     - ``flow/pin_order.cfg``
     - committed
     - 407 bytes
   * - pin table
     - ``doc/pins.rst``
     - ``make pin-table``
     - 193 pins
   * - clock-trunk report
     - ``doc/clock_trunk.rpt``, from ``build/flow/feco/reports/clock_trunk.rpt``
     - ``make signoff`` (``make clock-trunk``), ``make signed-views``
     - 0 findings, 642 bytes
   * - specification, interface specification, integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - committed
     -

``make feco`` builds the flow, the ECO stage, the functional ECO, and the
layout, netlist, parasitics, abstract and timing views of its result in one
go. The committed SDC is read with
``SIGNOFF_MODE`` set to ``func`` or ``shift`` and ``SIGNOFF_ROLE`` set to
``slow``, ``typical`` or ``fast``.

Acceptance
----------

The release is complete when sign-off passes with the derate and the
transition limits applied and the clock-trunk report is empty. Run f6z7h
meets both conditions, as f6z7 did. Sign-off passes, and setup and hold are met in both
modes at every corner, with a worst slack of +0.057 ns for setup and
+0.050 ns for hold, and all nine macros keep the plan's clock lead. Its
clock-trunk report has no finding on 955 trunk and 1,401 leaf nets (f6z6:
5, f6y: 0, f6e: 1,545). The items that keep
release 1.0 a draft stand in the integration notes (Open items) and in
``signoff/pending`` with their causes and the attempts made.

.. list-table:: Checks of the views and the kit, run f6z7h
   :header-rows: 1

   * - check
     - result
   * - ``make check-views``, slow, typical and fast
     - pass, largest judged difference 7.9, 4.8 and 2.8 ps
   * - ``make check-views-bad``
     - fails on both edited views, as it must
   * - ``make check-kit``
     - pass
   * - ``make check-kit-bad``
     - fails on all six planted loosenings, as it must
   * - sign-off ``rebuilt``, committed views against those of run f6z7h
     - the abstract and the three Liberty views equal
   * - sign-off ``rebuilt``, committed clock-trunk report against the one
       rebuilt (``--only rebuilt`` on f6t; the whole sign-off of f6z7)
     - equal (on f6t, fails on a copy with its last line taken out, as it
       must)

``make signoff`` from a clean checkout rebuilt run f6 with every recorded
figure within 2% (commit 8facd7b, before the ECO stage joined the target).
An uninterrupted ``make signoff`` of run f6s (commit 9d1d70f) on a fresh
clone rebuilt f6s's routed database, netlist, DEF and abstract byte for byte
in 183 minutes; its sign-off read SIGNOFF PASS with the record within 2%, and
only the clock-trunk report failed. An uninterrupted ``make signoff`` of
commit 57544f3 (the stage of run f6t) on another fresh clone took 205
minutes; its sign-off read SIGNOFF PASS with the record within 2% and
``rebuilt`` equal to f6t's committed views and clock-trunk report, and only
the clock-trunk report failed. Run f6y was built on that clone, resumed at
the mend and corner passes after f6w's tidy passes (the run record "Mend and
corner passes after the leaf pass: runs f6x and f6y"). ``make signoff`` on a
fresh clone then rebuilt it from an empty build folder in two parts: the
flow and the ECO stage up to the diode pass at commit e528db4, whose scripts
for those stages are those of commit 0a65fc0, stopped as the tidy pass
began, and the rest resumed at commit 0a65fc0. It rebuilt f6y's netlist,
DEF, abstract, timing views and SDC byte for byte, and its parasitics and
GDS but for their dates; its sign-off read SIGNOFF PASS (31 checks) with
``rebuilt`` equal, and every own check passed. Run f6z7 was first built in a
scratch clone whose ECO stage resumed from f6z4's placed database (the run
record "ECO trunks over displaced signal metal: runs f6z5 to f6z7"). An
uninterrupted ``make signoff`` of commit eb15b8c on a fresh clone then
rebuilt it from an empty build folder in 274 minutes at eight threads: every
database of the flow and the ECO stage, the routed database, DEF, netlist,
SDC, timing views and abstract equal f6z7's byte for byte, the parasitics
and GDS but for their dates; its sign-off read SIGNOFF PASS (31 checks) and
every own check passed (the run record "Clean rebuild of run f6z7: make
signoff from an empty build folder"). Run f6z7h is f6z7 rebuilt by ``make
eco`` on a fresh clone of commit 6a0a43c (its abstract and timing views
equal to f6z7's committed ones byte for byte) with the functional ECO of
``flow/feco.tcl`` on it; its steps were run one by one, not as one ``make
signoff`` (the run record "Settings hold gate closed during presetn:
functional ECO run f6z7h"). Not yet run on this release: ``signoff run --release``, which by its help bars any open item and so cannot
pass while ``signoff/pending`` holds rows, and the flat timing of the block
inside the chip.

Open items
----------

Each item stands in ``signoff/pending``, where it has its figure, cause and
attempts, and in the integration notes (Open items).

.. list-table::
   :header-rows: 1

   * - item
     - best figure, run
     - cause
   * - ECO stage reroutes more nets than it selects
     - 2,078 nets rerouted, run f6z7 (sign-off ``frozen``; f6y 9,262,
       within the stage's own goal of 2,200)
     - the stage's passes select about 1,800 nets, each for a cause (the
       trunks that the change alters or that break the trunk rule, routed in
       held sessions, and the signal nets that they meet); the router moves
       the wires of other nets that keep their guides in the signal, antenna
       and diode passes. Held sessions for the signal nets too (trial f6z3)
       did not converge
   * - mutant survivor 98, and survivors 7, 8, 28, 102 and 109
     - 6 survivors listed; mutants caught 90% and 85% against 85% and 70%.
       The term of survivor 102 is shown never to act by ``make
       pairing-proof``, which sign-off's count does not read. Own proofs
       of survivors 7, 8 and 98 (``make survivor-proofs``) are decided.
       The snapshot proof (``make snapshot-proof``) fails on survivor 28
     - not visible at the ports, or, for survivor 28, not told apart from a
       merged snapshot request (verification plan, Limits of the bench)
   * - statistics crossing with ``rst_n`` free, clocks as a ratio
     - the crossing proof's task ``snapshot_ratio_rst_n`` fails (58 steps);
       at the clocks' periods the property is proved with six reset edges
       at the register file, and fails with four
     - the ratio lets one pclk period span four clk periods; at the periods
       the crossing rests on the release edges of the reset synchronizer
   * - release 1.0
     - not declared
     - the items above stay in ``signoff/pending``; ``signoff run
       --release``, which bars any open item, not run
