Release notes
=============

Release 1.0 (draft)
-------------------

This is a draft of release 1.0 of ``chirp_acq``, the preamble acquisition
engine, for chip integration. It is not signed off, and it will not be until
``make signoff`` gives SIGNOFF PASS and the project's own checks pass on the
final database. Its views are built from run f3c, the best routed database so
far, whose sign-off gave SIGNOFF FAIL. The misses are listed in the
integration notes (Open items). Every view will be built again from the final
database, and the committed views in ``signoff/views`` will be replaced with
those, which the sign-off check ``rebuilt`` compares.

Deliverables
------------

A build writes its results to ``build/flow/results`` (``RESULTS``). The sizes
are those of run f3c.

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - built by
     - size, run f3c
   * - routed layout
     - ``RESULTS/6_final.gds``
     - ``make gds``
     - 65,846,672 bytes
   * - abstract
     - ``signoff/views/chirp_acq.lef``, from ``RESULTS/chirp_acq.lef``
     - ``make lef``
     - 46,646 bytes
   * - timing view, slow corner
     - ``signoff/views/chirp_acq_slow.lib``, from
       ``RESULTS/chirp_acq_slow.lib``
     - ``make views``, ``make update-views``
     - 152,799 bytes
   * - timing view, fast corner
     - ``signoff/views/chirp_acq_fast.lib``, from
       ``RESULTS/chirp_acq_fast.lib``
     - ``make views``, ``make update-views``
     - 152,824 bytes
   * - netlist, without filler cells
     - ``RESULTS/6_final.v``
     - ``make final``
     - 6,767,067 bytes
   * - parasitics, slow, typical and fast
     - ``RESULTS/6_final_slow.spef``, ``6_final_typ.spef``,
       ``6_final_fast.spef``
     - ``make final``
     - 57,952,213, 57,963,187 and 57,988,790 bytes
   * - constraints, every mode and corner
     - ``constraints/chirp_acq.sdc``
     - committed
     - 6,947 bytes
   * - constraints as the flow last read them
     - ``RESULTS/6_final.sdc``
     - ``make final``
     - 143,973 bytes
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
     - 813 findings, 88,382 bytes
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
transition limits applied and the clock-trunk report is empty. Run f3c meets
setup and hold in both modes at every corner. Its clock-trunk report has 813
findings, and sign-off fails on 5 data slew misses, 10 clock fanout misses and
16 port registers too early.

.. list-table:: Checks of the views and the kit, run f3c
   :header-rows: 1

   * - check
     - result
   * - ``make check-views``, slow and fast
     - pass, largest difference 8.3 ps
   * - ``make check-views-bad``
     - fails on both edited views, as it must
   * - ``make check-kit``
     - pass
   * - ``make check-kit-bad``
     - fails on all six planted loosenings, as it must
   * - sign-off ``rebuilt``, committed views against those rebuilt from a
       copy of run f3c in another folder
     - both Liberty views equal; the abstract differs only in its first line,
       which names the folder of the database

Not yet run on this release: a whole ``make signoff``, the views' check on
the typical view, and the flat timing of the block inside the chip.
