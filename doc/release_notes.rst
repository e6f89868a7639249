Release notes
=============

Release 1.0 (draft)
-------------------

This is a draft of release 1.0 of ``chirp_acq``, the preamble acquisition
engine, for chip integration. Its views are built from run f6u, the ECO stage
with its tidy passes on the routed database of run f6 (the flow of commit
05cc914), in ``build/flow/eco``, which is the final routed database. Its
sign-off with ``signoff/chirp_acq_eco.toml``, out folder
``build/signoff/chirp_acq_eco_record``, passed every check, and the recording
run added its figures to ``runs/signoff.csv``. The project's clock-trunk
report still misses on it (7 findings), so the release remains a draft. The
miss is listed in the integration notes (Open items). The committed views in
``signoff/views`` are those of run f6u, and the sign-off check ``rebuilt``
found them equal to the ones the run built.

Deliverables
------------

``make signoff`` writes the delivered results to ``build/flow/eco/results``
(``RESULTS``), and the flow's own to ``build/flow/results``. The sizes are
those of run f6u.

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
     - size, run f6u
   * - routed layout
     - ``RESULTS/6_final.gds``
     - ``make eco``
     - 66,679,030 bytes
   * - abstract
     - ``signoff/views/chirp_acq.lef``, from ``RESULTS/chirp_acq.lef``
     - ``make eco``, ``make signed-views``
     - 51,821 bytes
   * - timing view, slow corner
     - ``signoff/views/chirp_acq_slow.lib``, from
       ``RESULTS/chirp_acq_slow.lib``
     - ``make eco``, ``make signed-views``
     - 152,820 bytes
   * - timing view, fast corner
     - ``signoff/views/chirp_acq_fast.lib``, from
       ``RESULTS/chirp_acq_fast.lib``
     - ``make eco``, ``make signed-views``
     - 152,825 bytes
   * - netlist, without filler cells
     - ``RESULTS/6_final.v``
     - ``make eco``
     - 6,869,104 bytes
   * - parasitics, slow, typical and fast
     - ``RESULTS/6_final_slow.spef``, ``6_final_typ.spef``,
       ``6_final_fast.spef``
     - ``make eco``
     - 58,594,811, 58,605,265 and 58,630,442 bytes
   * - constraints, every mode and corner
     - ``constraints/chirp_acq.sdc``
     - committed
     - 6,947 bytes
   * - constraints as the flow last read them
     - ``RESULTS/6_final.sdc``
     - ``make eco``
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
     - ``doc/clock_trunk.rpt``, from ``build/flow/eco/reports/clock_trunk.rpt``
     - ``make signoff`` (``make clock-trunk``), ``make signed-views``
     - 7 findings, 1,595 bytes
   * - specification, interface specification, integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - committed
     -

``make eco`` builds the flow, the ECO stage, and the layout, netlist,
parasitics, abstract and timing views of its result in one go. The committed SDC is read with
``SIGNOFF_MODE`` set to ``func`` or ``shift`` and ``SIGNOFF_ROLE`` set to
``slow``, ``typical`` or ``fast``.

Acceptance
----------

The release is complete when sign-off passes with the derate and the
transition limits applied and the clock-trunk report is empty. Run f6u meets
the first condition. Sign-off passes, and setup and hold are met in both modes
at every corner, with a worst slack of +0.031 ns for setup and +0.047 ns for
hold, and all nine macros keep the plan's clock lead. Its clock-trunk report
has 7 findings (f6t: 21, f6s: 70, f6e: 1,545), so the release is not complete: each
class stands in the integration notes (Open items) and in
``signoff/pending`` with its cause and the attempts made.

.. list-table:: Checks of the views and the kit, run f6u
   :header-rows: 1

   * - check
     - result
   * - ``make check-views``, slow and fast
     - pass, largest judged difference 7.7 ps
   * - ``make check-views-bad``
     - fails on both edited views, as it must
   * - ``make check-kit``
     - pass
   * - ``make check-kit-bad``
     - fails on all six planted loosenings, as it must
   * - sign-off ``rebuilt``, committed views against those of run f6u
     - the abstract and both Liberty views equal
   * - sign-off ``rebuilt``, committed clock-trunk report against the one
       rebuilt (``--only rebuilt`` on f6t; the whole sign-off of f6u)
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
the clock-trunk report failed. Run f6u was built on the clean clone of f6s,
resumed at the tidy passes (the run record "ECO tidy passes with trunk
groups and grown leaf obstructions: run f6u"); no uninterrupted run of its
stage has been made. Not yet run on this
release: ``signoff run --release``, which by its help bars any open item and so cannot
pass while ``signoff/pending`` holds rows, the views' check on the typical
view, and the flat timing of the block inside the chip.

Open items
----------

Each item stands in ``signoff/pending``, where it has its figure, cause and
attempts, and in the integration notes (Open items).

.. list-table::
   :header-rows: 1

   * - item
     - best figure, run
     - cause
   * - clock-trunk report not empty
     - 7 findings, run f6u (f6t: 21, f6s: 70, f6e: 1,545)
     - no trunk wire on Metal2 or Metal3. 6 leaf wires on Metal4 and Metal5
       on 3 leaves whose buffers stand east of the keep-out and whose
       registers lie south of it: on Metal2 and Metal3 they must run round
       the keep-out's corner, where the router, forced there, left a spacing
       violation and a short (a first build of f6u). Moved to their
       registers' side, those buffers left 1 or 2 findings but failed
       sign-off on setup (run f6v) or on shorts round their trunks (run
       f6w). One signal net 0.355 um from a trunk wire, in a spot shared by
       three trunks and 13 other signal nets
   * - ECO stage not incremental
     - 9,219 nets rerouted, run f6u (sign-off ``frozen``; f6t the same)
     - the router rewrites routed trunks that it reads back and once dropped
       the Metal4 run from the ``pclk`` pin, so every trunk is routed again,
       alone, and the signal nets beside trunk pins with it
   * - mutant survivor 98, and survivors 7, 8, 28, 102 and 109
     - 6 survivors listed; mutants caught 90% and 85% against 85% and 70%.
       The term of survivor 102 is shown never to act by ``make
       pairing-proof``, which sign-off's count does not read
     - not visible at the ports (verification plan, Limits of the bench)
   * - release 1.0
     - not declared
     - the clock-trunk report above; ``signoff run --release`` not run
