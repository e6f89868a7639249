ECO stage on run f6: trunk via stacks and macro clock leads
==========================================================

Run f6e signed off, but two of the project's checks missed on it: the
clock-trunk report (1,545 findings) and the macro clock lead (7 of 9 macros
outside 0.1 to 0.3 ns). This record gives the causes and the trials on
copies of f6e's routed database and in the ECO session, which lead to an
ECO stage that routes the trunks in a pass of their own and feeds the
macros' clock buffers anew.

Why trunks ran on Metal2 and Metal3
-----------------------------------

Of the 1,545 findings on f6e, 1,490 were trunk wires on Metal2 (642) and
Metal3 (846) and 55 leaf wires on Metal4 and Metal5. Read on the routed
database, most trunk findings are not jogs round a crowded pin but direct
joins of two nearby pins of one trunk: a clock gate's output to the input of
the ``sg13g2_buf_16`` beside it, a port buffer to the delay buffer beside
it, or a chain of delay buffers. For example::

    u_pair.context_clk: u_pair.u_context_gate.u_cell/GCLK to clkbuf_0_u_pair.context_clk/A, 3 um apart
      Metal2 1608.38 553.88 1608.58 555.76, and five more Metal2 pieces between two Via1
    net13325: clkbuf_port_pclk13334/X to delaybuf_4_pclk/A
      Metal2 1268.06 24.26 1268.26 27.40 between two Via1

The router maps guides onto its global cells of 7.2 um, so the lower-layer
guides that the routing step leaves over each trunk pin cover the whole cell,
and a short Metal2 path between two pins in one cell costs less than two via
stacks and a Metal4 wire.

Three ways were tried on copies of f6e's routed database, judged by the
trunk report on the result of the trunk pass:

.. list-table::
   :header-rows: 1

   * - trunk pass
     - trunk wires on Metal2 and Metal3
   * - f6e: trunks routed again among every other net
     - 1,490
   * - A: the signal nets within 0.6 um of a trunk pin taken up first (8,525 nets), trunks routed alone on the signal layer range
     - 1,222
   * - C: as A, with Metal4 as the lowest routing layer of the trunk pass
     - 0

Clearing the pins' surroundings alone changed little, which confirms the
cause above. With Metal4 as the lowest layer the router must climb from each
Metal1 pin by a stack of vias, and it did so at every pin with no violation
left after four iterations.

Holding the trunks while the rest is routed
-------------------------------------------

The nets taken up must then be routed around the finished trunks. With the
trunks routed and their guides in place (E), the router wrote 310 of the 953
trunks again among the new signal wires, with their Metal2 and Metal3 jogs
back (990 trunk findings). Held as special nets with their shapes as
special wiring (B, D), the trunks were kept, but the router spent over ten
minutes before pin access on each call and the session crashed when the
trunks' detached wires were attached again. With the trunks' guides taken
away (F), the router left their wires alone and the signal nets routed
around them; about 650 places on trunk wires then stayed as spacing
violations against the trunk's own metal, which the router found on the
wires that it read back and could not repair without guides. The signal
nets' own violations were gone after four iterations.

A second routing call in the same session took 19 minutes for the first
30% of its first iteration, against 1.5 minutes in a fresh session, and
counted six times the violations. Each call now names its layer range.

Macro clock leads
-----------------

A step after the leaf changes of the ECO session measured each macro's lead
on f6's extraction and tried the nearest twelve feeds of its clock's buffer
tree, with buffers and delay cells, judging every trial on the whole clock.
The leads were:

.. list-table::
   :header-rows: 1

   * - macro
     - lead before
     - feed and cell after
     - lead after (estimate)
   * - ``u_acc0``
     - 0.196 ns
     - unchanged
     - 0.196 ns
   * - ``u_acc1``
     - 0.052 ns
     - ``delaynet_35_clk``, ``sg13g2_dlygate4sd2_1``
     - 0.192 ns
   * - ``u_acc2``
     - 0.257 ns
     - unchanged
     - 0.257 ns
   * - ``u_acc3``
     - 0.045 ns
     - ``clknet_3_7_1_clk_regs``, ``sg13g2_buf_2``
     - 0.208 ns
   * - ``u_bank0``
     - -0.050 ns
     - ``clknet_3_3_0_clk_regs``, ``sg13g2_buf_8``
     - 0.150 ns
   * - ``u_bank1``
     - -0.002 ns
     - ``clknet_leaf_1_clk``, ``sg13g2_buf_4``
     - 0.141 ns
   * - ``u_raw0``
     - 0.009 ns
     - ``clknet_3_2_0_clk_regs``, ``sg13g2_buf_8``
     - 0.188 ns
   * - ``u_raw1``
     - 0.007 ns
     - ``clknet_3_1_0_clk_regs``, ``sg13g2_dlygate4sd1_1``
     - 0.193 ns
   * - ``u_cand``
     - -0.100 ns
     - ``delaynet_96_clk``, ``sg13g2_dlygate4sd2_1``
     - 0.152 ns

The fft banks bind: their flops lie early, and a lead of 0.1 ns puts their
clock pins within 0.03 ns of the earliest time that the skew limit allows.
Delay cells on ``u_bank0`` gave leads of 0.12 to 0.14 ns but hold of
-0.013 to -0.020 ns at its inputs, and were rejected. After the macro feeds
the estimate read::

    clk at slow, after the macro feeds: skew 0.563 ns over 5471 sinks, port registers within 0.157 ns of the mean 2.902 ns

Full runs of the stage
----------------------

The stage was then run on f6 from its start, with the macro step above and
the three routing passes. Its numbers, read from the router's log:

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - router violations by iteration
   * - trunks alone, Metal4 lowest
     - 953 trunks
     - 1,931, 13, 4, 1, 1, 0
   * - signal nets around the held trunks
     - 7,800 signal nets (8,495 nets beside trunk pins in all)
     - 22,609, 4,512, 3,524, 736, then 661 in each of nine more
   * - leaves
     - 747 leaf nets
     - stopped, see below

The first run did its second pass in the session of the first; that pass
took 19 minutes for 30% of its first iteration and was stopped. In a session
of its own the pass ran as on the copies, and the 661 left were the trunks'
read-back violations. Limited to Metal2 and Metal3, the leaf pass stopped at
once with DRT-0415 (``Net clk already has routes``), since the trunks' wires
lie above that range. With the signal layer range it read 4,449, 2,156,
2,120 and 1,834 violations after its first four iterations, at 3.5 minutes
an iteration, and was stopped for the session's time. No routed database,
sign-off or trunk report of the whole stage exists.

Second full run
---------------

A second run routed the leaves beside trunk pins with the signal nets
(8,497 signal and leaf nets), kept only the 50 leaves that the stage alters
or that had wires on Metal4 or Metal5 for the last pass, and stopped the
later passes earlier (five iterations for the signal pass, three for the
leaf pass). Its router counts and the trunk report on its intermediate
databases:

.. list-table::
   :header-rows: 1

   * - after
     - router violations by iteration
     - trunk report
   * - trunk pass
     - 1,931, 13, 4, 1, 1, 0 (as before)
     - not read
   * - signal pass
     - 24,598, 4,846, 3,805, 756, 672, 661
     - 99 findings: no trunk wire on Metal2 or Metal3, 26 leaf wires on Metal4, 23 trunk wires nearer than double spacing to other nets on Metal4 and Metal5, 50 leaves not yet routed
   * - leaf pass
     - 1,319, 855, 843, 774
     - 127 findings: 104 leaf wires on Metal4 and Metal5, the same 23 spacing findings

The leaf pass ended with 671 spacing violations, 102 shorts and one
minimum-area violation in the router's count, so its database is not
clean; the other nets, held without guides, could not give way to the
leaves. The trunk wires' double spacing is kept only where the router routes
the trunk itself, which the 23 spacing findings show. The run's antenna pass
and the finishing steps had not run when the session's time ran out, so
there is no extraction, sign-off or macro-lead figure of it.

State at this commit
--------------------

The delivered layout is still f6e, and its trunk and macro-lead misses
stand in ``signoff/pending``. The stage's scripts were kept out of the
build that ``make signoff`` runs. Open for the next attempt: the leaves
must be routed with guides on every net but the trunks, so that the router
can move signal wires for them, and the signal nets must keep double
spacing from the trunks (for example by routing them with the trunks'
guides in place once the trunks are fixed, or by blockages beside the
trunk wires); the trunks' read-back violations cost each later pass its
full iteration count.
