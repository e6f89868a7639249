ECO stage that keeps the frozen trunks: trials f6z1 and f6z2
============================================================

The ECO stage of run f6y routes all 953 trunks of f6's layout again and
clears every signal net with metal on Metal2 to Metal4 within 0.6 um of a
trunk pin, so that the trunks reach their pins by via stacks: 9,262 nets
rerouted in all (sign-off ``frozen``). These two trials routed again only
the trunks that break the trunk rule on the frozen layout, and cleared
neighbours only at the pins that have no stack yet. Neither reached
sign-off, and f6y stays the delivered layout.

The frozen layout
-----------------

The clock-trunk report (``scripts/clock_trunk_report.tcl``) on the flow's
``6_final.odb`` reads 1,391 findings: 1,336 trunk segments off Metal4 and
Metal5 on 548 of the 953 trunks, and 55 leaf segments on Metal4 on 37
leaves, with no width or spacing finding. A scratch script on the same
database counted the pins and the nets that a narrower stage would touch:

.. list-table::
   :header-rows: 1

   * - set
     - count
   * - trunk pins (drivers included)
     - 3,377
   * - pins within 1 um of a trunk segment below Metal4
     - 1,025
   * - signal nets within 0.6 um of any trunk pin (f6y's rule)
     - 8,729
   * - signal nets within 0.6 um of those 1,025 pins
     - 3,660
   * - of the 1,025 pins, those with another trunk's Metal4 or Metal5 wire
       nearer than double spacing
     - 450, under 357 trunks (156 without wire below Metal4)

Trial f6z1
----------

``flow/eco.tcl`` of a scratch clone (commit ef4b520 with the change) chose
the trunks that the change altered or that have a segment below Metal4 or
below double width, by the report's rule, and cleared the neighbours of
their pins within 1 um of such a segment. The other trunks kept their
wires and had no guides while the chosen ones were routed::

    nets routed again: 523 of 953 trunks, 3640 signal and 50 leaf nets, 3638 of them beside 1043 trunk pins without a stack

The trunk routing fell from 1,635 markers to 85 after four iterations and
stayed at 85 through the 21st (about 2 minutes an iteration), so the run
was stopped. A diagnostic copy of the pass, stopped after three
iterations, wrote its report: 74 single-net spacing markers on kept trunks
(their metal read back without guides, as in the later passes of f6y), 8
shorts and 6 spacing violations between a kept and a routed trunk, and 3
markers between two kept trunks. The kept trunks that pass over a pin
without a stack left no room for that pin's stack.

Trial f6z2
----------

The trunks with a Metal4 or Metal5 wire nearer than double spacing to such
a pin were routed again as well (135 more), and the trunk routing stopped
after ten iterations, since the kept trunks' read-back markers never go::

    trunks over pins without a stack, routed again as well: 135
    nets routed again: 658 of 953 trunks, 3640 signal and 50 leaf nets, 3638 of them beside 1043 trunk pins without a stack

The tidy passes of this trial sorted their lists of nets by name (see
below).

.. list-table::
   :header-rows: 1

   * - pass
     - f6z2
     - f6y
   * - trunk routing, last markers
     - 49 (46 read-back on kept trunks, 3 spacing of ``delaynet_187_clk``
       to ``net6688`` on Metal4)
     - 0
   * - signal pass, last markers
     - 558
     - 661
   * - diode pass, setup at slow on the pass's own extraction, before and
       after sizing
     - -0.056 / +0.150 ns
     - -0.131 / +0.071 ns
   * - tidy trunk pass
     - 6 leaf buffers moved or copied, 3 trunks below Metal4, 4 feeding
       trunks, as on f6y
     - the same
   * - mend pass
     - call 1: 165 nets, 6 violations between two nets left; call 2: 49
       nets, 8 left; stopped in call 3
     - one call, 84 nets, none left

The shorts that the mend pass could not remove lie at pins whose stacks
the frozen layout already had. A routed trunk does not climb where its old
stack stood: it takes another access point of the pin and runs on Metal2
through a kept signal wire. At ``clkbuf_3_6_1_clk_regs/A`` the frozen
stack of ``clknet_3_6_0_clk_regs`` stands at x 1396.22 to 1396.42 um; after
the leaf pass the trunk enters the pin by Via1 at x 1396.70 to 1396.90 um
and leaves on Metal2 and Metal3, across the Metal2 wire of ``net12884`` at
the same x. The same holds for ``clknet_leaf_38_clk`` at
``u_regs.u_config_gate.u_cell/CLK`` against ``clknet_4_4__leaf_pclk_regs``
and for ``clknet_2_3_1_clk_regs`` against ``u_combine.u_acc3.write_data[1]``.
The run was stopped in the third mend call.

What follows
------------

Taking away a trunk's wires frees its stacks' room, but the router chooses
the pin access again and need not use it, so each pin of a routed trunk
needs its neighbours cleared. With f6y's rule on the 704 trunks that the
frozen layout would give (548 below Metal4 and 156 over their pins), 7,212
signal nets lie within 0.6 um of their 2,642 pins, which brings the stage
back to about 8,000 nets. A stage that keeps the frozen stacks must
therefore keep them as wires, and route again only the trunk wire above
them and the stubs below Metal4. Neither the router nor odb cuts part of a
net's wire, so this needs the held nets special, as in a scratch session
from the DEF, and the routed nets spliced back. That stage has not been
written, and the stage of f6y stays.

Sorting by name
---------------

The tidy passes sorted lists of nets by OpenROAD's handle strings
(``lsort -unique``), whose order changes between sessions, which explains
why the clean rebuild's trunk-pass database differed from f6y's in its
bytes. A ``unique_nets`` procedure in ``flow/eco_tidy.tcl`` now sorts them
by name (trial f6z2 had it too). Run f6y2 is the delivered stage with that
change, resumed from f6y's diode-pass database in another folder at eight
threads (22:09 to 22:51 for the tidy, leaf, mend, corner and port passes).
Its tidy pass routed the trunk groups in another order and cleared the same
150 nets, and its DEF, netlist, SDC, abstract and timing views are equal to
f6y's byte for byte (its databases differ in their bytes, and the
parasitics and GDS in their dates). Its own checks before sign-off passed
with f6y's figures (clk skew 0.571 / 0.358 / 0.251 ns, clock-trunk report
0 findings, port registers 0.148 ns at slow, all nine macro leads within
the window), and sign-off on its results (``signoff run
signoff/chirp_acq_eco.toml -D results=build/flow/eco/results -j 7``, out
folder ``build/signoff/chirp_acq_eco_f6y2``, 23:26 to 00:05) read::

    SIGNOFF PASS chirp_acq_eco: 31 passed; not applicable: lock, levels, faults

The keep-out power check on that run's power passed and failed on its
cooled ring. The first sign-off of f6y2 failed ``lvs`` (8 macros not at
their places in the GDS) because the GDS had been streamed with the
technology file of the folder that the build was copied from, whose
relative SRAM LEF paths miss from the deeper folder (four "Macro not found
in LEF file" warnings); with the file written again the GDS equals f6y's
but for its dates.

Run f6y3 repeated f6y2 in a later session: ``make eco`` at commit 85e38ea
in the build that held f6y's databases, which resumed at the tidy pass
since only ``flow/eco_tidy.tcl`` had changed (00:42 to 01:38 at eight
threads, beside other runs). Every database that it wrote, from the tidy
pass's to ``6_final.odb``, equals f6y2's byte for byte, as do the DEF,
netlist, SDC, abstract and timing views, and the tidy pass's log differs
from f6y2's only in its times. Sign-off was not run on f6y3.
