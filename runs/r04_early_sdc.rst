Constraints before routing
==========================

Sign-off's early run on the first stitched development database found no unconstrained endpoint, but
noted two exceptions that also covered paths inside one clock::

    PASS  exceptions   3 of 3 items passed, 28 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at constraints/chirp_acq.sdc:126, constraints/chirp_acq.sdc:133

Both were the hold false paths from the holding registers, written with ``-from`` alone. Once the
chains are stitched, the last holding register flop of a chain segment feeds the scan input of the next
flop of its own domain, and the exception removed the hold check of that shift path. Both exceptions
now name their capture registers with ``-to``, and the note is gone in the run on the RTL.

The same runs fail the ``sdc`` check on items that the sign-off configuration does not give yet::

    fail driver/func: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 68 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail load/func: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 97 more: no [[timing.port]] gives load_ff (the SDC has 10)
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 3.478] ns as written at slow_1p08V_125C)
    fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 26 more: no [[timing.port]] gives input_ns (the SDC has [0, 9] ns as written at slow_1p08V_125C)

The port entries of the limits hold only the budgets of the ``func`` mode, and none gives a driver or a
load. The scan ports and the ``shift`` mode have no entry. These stay open until the configuration
states them. The SDC keeps ``sg13g2_buf_4``, 10 fF and scan port delays of 40% of the period.

.. list-table::
   :header-rows: 1

   * - run
     - constrained
     - exceptions
     - sdc
   * - development netlist, before
     - pass
     - pass, with the note above
     - fail, 15 of 23
   * - RTL, after
     - pass
     - pass
     - fail, 15 of 23
