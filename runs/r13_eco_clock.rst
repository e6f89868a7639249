ECO stage on run f6: clock leaves and a full reroute
====================================================

Run f6 signed off, but three of the project's clock checks missed on it:
clk skew 0.607 ns at the slow corner against 0.6, the sample registers on
the west edge 0.266 ns from the mean arrival against the plan's 0.17, and
the trunk report. The ECO stage (``flow/eco.tcl`` with
``flow/eco_clock.tcl``) now adjusts the leaves behind the first two on f6's
routed and extracted layout, and ``make signoff`` judges its result with
``signoff/chirp_acq_eco.toml``.

Where the arrivals came from
----------------------------

Traced at the slow corner on f6's extraction, the ten latest sinks (3.23
to 3.27 ns) hang on six leaves east of the accumulator column, all fed by
``clknet_5_31_0_clk_regs``, whose driver the column moves placed in the west
channel, 0.33 ns of wire away. The 24 sample registers hang on four leaves
at the west edge fed by ``clknet_5_8_0_clk_regs``, which also serves leaves
700 um apart. The 57 report registers on the gated ``port_clk`` tree arrive
at 2.709 to 2.723 ns, up to 3.5 ps earlier than the plan's bound of 0.17 ns
below the mean of 2.882 ns.

The earliest sinks are ``u_acc0`` and ``u_acc2`` at 2.665 ns. Measured on
the same layout, only those two macros lead their flops by 0.1 to 0.3 ns.
The other seven lead by -0.044 to 0.057 ns, since their feeds were chosen on
placement estimates at the tree step (``make macro-lead``, new, fails on f6
with 7 of 9 macros outside the window).

The change
----------

Each late leaf is fed from the net of its clock's buffer tree within
600 um whose measured result lies nearest the mean, and each early report
leaf gets a weaker buffer. The trials are timed on f6's extraction, with the
altered nets estimated again. The kit's clock wire estimate of 2.49 ohm/um
read up to 0.22 ns late on twelve f6 tree nets, Metal4's own values within
0.1 ns, so the stage uses Metal4's::

    clkbuf_leaf_29_clk_regs: fed from clknet_4_0_0_clk_regs, sinks 3.196 to 2.859 ns (target 2.882)
    clkbuf_sinks_3413369: fed from clknet_4_13_0_clk_regs, sinks 3.234 to 2.892 ns (target 2.882)
    clkbuf_3_1__f_u_pair.port_clk: sg13g2_buf_4, sinks 2.713 to 2.769 ns (low end 2.762)
    paths at the 89 registers of the changed leaves: setup at slow 0.181 to 0.235 ns, hold at fast 0.122 to 0.02 ns
    clk at slow, after the change: skew 0.551 ns over 5471 sinks, port registers within 0.131 ns of the mean 2.882 ns

Ten leaves were fed anew and eight report leaves went from
``sg13g2_buf_16`` to ``sg13g2_buf_4``. One data net within 5% of the slew
limit (``u_seq.pass_symbol[11]``, 0.799 ns) got a buffer. 20 nets were made
or altered.

Routing the change
------------------

The incremental route, which strips only the altered nets, damaged nets
that the change left alone, in both forms tried on this change:

.. list-table::
   :header-rows: 1

   * - route
     - result
   * - trunk rule lifted on untouched trunks (the stage of run f5)
     - 0 violations; the router wrote 943 trunks back at single width (DEF
       segments marked TAPER from 17,813 to 27,014) and dropped the Metal4 run
       from the ``pclk`` pin to its first via, so ``pclk`` was open
   * - trunk rule kept on every trunk
     - 0 violations; 246 nets rerouted in part, mostly trunks, and the same
       ``pclk`` run dropped

The open ``pclk`` is what made the final extraction write the net without
connections (STA-1670) on run f5's ECO. So the stage now strips every net
and routes it again along its global-route guides, with the flow's router
settings, after the incremental global route has brought the guides of the
altered nets up to date.

A first version routed every net again along its guides. Its clock checks
passed (skew 0.528 ns at slow), but sign-off read setup at -0.077 ns on the
worst path of f6 (+0.016 ns there), whose data wires the reroute had moved,
one antenna at ``_73407_/B1`` (ratio 230.8, the net that sign-off of f5 had
flagged) that five repairs did not clear, and a fanout of 9 on a trunk that
two leaves had joined. The stage now keeps the wires of signal and leaf nets
that it does not alter, routes its own nets and every trunk again, and
feeds no net past the fanout limit. That is run f6e.

Results
-------

Run f6e is ``make signoff`` on the ECO stage of this commit over f6's
routed database (``build/flow/eco``, 8 threads). The stage took about 25
minutes, its route 7 of them::

    nets routed again: 23 made or altered by the change, 940 other trunks
    [INFO DRT-0199]   Number of violations = 1773.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - f6
     - f6e
   * - clk skew, slow / typical / fast (``make clock-skew``)
     - 0.607 / 0.385 / 0.292 ns
     - 0.536 / 0.336 / 0.245 ns
   * - port registers from the mean, slow / typical / fast
     - 0.266 / 0.163 / 0.126 ns
     - 0.154 / 0.085 / 0.067 ns
   * - clock tree slew, slow
     - 0.297 ns
     - 0.274 ns
   * - macros outside the lead window (``make macro-lead``)
     - 7 of 9
     - 7 of 9 (``u_cand`` from -0.024 to -0.136 ns)
   * - clock-trunk findings
     - 1,391
     - 1,545
   * - setup, func slow (sign-off)
     - +0.016 ns
     - +0.012 ns
   * - hold, fast (sign-off)
     - +0.065 ns
     - +0.023 ns (``access_write[3]`` to ``u_acc3`` write enable)
   * - sign-off ``frozen``
     -
     - logic, ports, pins, pin order and outline kept; 1 cell added, 8
       resized, 0 moved, 687 nets rerouted

Sign-off of f6e with ``signoff/chirp_acq_eco.toml`` in ``make signoff``
passed every check but ``record``, which needs a recorded row for a new
configuration. The recording run on the same results (out folder
``build/signoff/chirp_acq_eco_record``) then read::

    PASS  frozen       5 of 5 items passed, 280 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS chirp_acq_eco: 31 passed; not applicable: levels, faults, record

and its figures are in ``runs/signoff.csv``. The hold slack fell because the late
leaves that were fed anew now launch up to 0.34 ns earlier into the
accumulator macros. The clock-trunk report grew, since every trunk was routed
again with the same pin access.

The planted-fault test of the skew check had raised the resistance of a
``pclk`` leaf, which the check of ``clk`` does not see; on f6 it failed only
because f6 missed the limit by itself. It now raises a ``clk`` leaf and
fails as it must on f6e.

From a clean checkout
---------------------

``make eco`` on a clean clone of commit 9db4a72, over the f6 build that the
clean checkout of 8facd7b had made, wrote the same layout, netlist, abstract
and timing views as f6e, byte for byte, and parasitics that differ only in
their date line. ``make signoff`` on the same clone, pulled to commit
33df669 with f6e's recorded row, then ran every own check and sign-off::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chirp_acq_eco: 31 passed; not applicable: lock, levels, faults

The target failed only on the clock-trunk report and the macro lead, as on
this build.

Other findings
--------------

- The final step's own extraction of f6 attached the ``clk`` port net to the
  input of the ``pclk`` port buffer (``*I *116428:A`` in both nets), while an
  extraction of the same database in a fresh session, and sign-off's own,
  attach it to ``clkbuf_port_clk13333``. The net is 24 um long, so every
  ``clk`` arrival in the project's checks lacks the same few femtofarads.
  The final step was not changed, since that would rebuild both builds.
