Release notes
=============

Release 1.0 (draft)
-------------------

This is a draft of release 1.0 of ``chirp_acq``, the preamble acquisition
engine, for chip integration. Its views are built from run f6, the flow of
commit 05cc914 in ``build/flow``, which is the final routed database. Its
sign-off, with the out folder ``build/signoff/chirp_acq``, gave SIGNOFF PASS,
so the block is signed off by ``signoff``. The project's own clock skew, port
register and clock-trunk checks still miss on it, and the release remains a
draft. The misses are listed in the integration notes (Open items). The
committed views in ``signoff/views`` are those of run f6, and the sign-off
check ``rebuilt`` found them equal to the ones the run built.

Deliverables
------------

A build writes its results to ``build/flow/results`` (``RESULTS``). The sizes
are those of run f6.

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
     - size, run f6
   * - routed layout
     - ``RESULTS/6_final.gds``
     - ``make gds``
     - 66,373,702 bytes
   * - abstract
     - ``signoff/views/chirp_acq.lef``, from ``RESULTS/chirp_acq.lef``
     - ``make lef``
     - 51,817 bytes
   * - timing view, slow corner
     - ``signoff/views/chirp_acq_slow.lib``, from
       ``RESULTS/chirp_acq_slow.lib``
     - ``make views``, ``make update-views``
     - 152,820 bytes
   * - timing view, fast corner
     - ``signoff/views/chirp_acq_fast.lib``, from
       ``RESULTS/chirp_acq_fast.lib``
     - ``make views``, ``make update-views``
     - 152,826 bytes
   * - netlist, without filler cells
     - ``RESULTS/6_final.v``
     - ``make final``
     - 6,867,677 bytes
   * - parasitics, slow, typical and fast
     - ``RESULTS/6_final_slow.spef``, ``6_final_typ.spef``,
       ``6_final_fast.spef``
     - ``make final``
     - 58,501,026, 58,511,297 and 58,537,066 bytes
   * - constraints, every mode and corner
     - ``constraints/chirp_acq.sdc``
     - committed
     - 6,947 bytes
   * - constraints as the flow last read them
     - ``RESULTS/6_final.sdc``
     - ``make final``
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
     - ``build/flow/reports/clock_trunk.rpt``
     - ``make clock-trunk``
     - 1,391 findings, 173,279 bytes
   * - specification, interface specification, integration notes
     - ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - committed
     -

``make handoff`` builds the layout, the netlist, the parasitics, the abstract
and the timing views in one go. The committed SDC is read with
``SIGNOFF_MODE`` set to ``func`` or ``shift`` and ``SIGNOFF_ROLE`` set to
``slow``, ``typical`` or ``fast``.

Acceptance
----------

The release is complete when sign-off passes with the derate and the
transition limits applied and the clock-trunk report is empty. Run f6 meets
the first condition. Sign-off passes, and setup and hold are met in both modes
at every corner, with a worst slack of +0.016 ns for setup and +0.065 ns for
hold. Its clock-trunk report has 1,391 findings, so the release is not
complete.

.. list-table:: Checks of the views and the kit, run f6
   :header-rows: 1

   * - check
     - result
   * - ``make check-views``, slow and fast
     - pass, largest difference 7.9 ps
   * - ``make check-views-bad``
     - fails on both edited views, as it must
   * - ``make check-kit``
     - pass
   * - ``make check-kit-bad``
     - fails on all six planted loosenings, as it must
   * - sign-off ``rebuilt``, committed views against those of run f6
     - the abstract and both Liberty views equal

Not yet run on this release: a whole ``make signoff`` from a clean checkout
(the sign-off and the own checks of run f6 ran on the results of its flow),
the views' check on the typical view, and the flat timing of the block inside
the chip.
