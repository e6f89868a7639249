ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``) repairs the routed database of a frozen
build in place. On run f2 its detailed route opened 140 clock nets that
carry the trunk rule ("First routed pass and sign-off" (run records)). This record covers the
cause, the changed stage, and its runs on a copy of f3c's results in
``build/eco_dev`` (``FROZEN_BUILD=build/eco_dev``, ``FLOW_BUILD=build/eco_dev/eco``,
4 threads). A later version, which holds only the trunk nets and fixes
nothing but run f4's misses, is the stage as it stands.

Cause
-----

The stage as it stood was run again on f3c. Its repair changed 49 nets,
and the two clock nets among them were leaves whose flops had been resized.
No trunk net was touched, and the global route kept every clock guide and
the trunk rule on all 914 trunk nets. The router still read 605 violations
after its first pass, most of them spacing on Metal4 and Metal5::

    [INFO DRT-0199]   Number of violations = 605.
    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing        0     12      0    169    229

Of the 438 markers after the second pass, 383 name a single trunk net as
their only source, so each is a spacing fault of a trunk against itself::

    violation type: Metal Spacing
            srcs: net:clknet_5_14_0_u_input.datapath_clk
            bbox = (94.6600, 1215.2800) - (94.9400, 1215.6800) on Layer Metal4

The marker covers a wrong-way jog of double width that joins two trunk
wires 0.08 um apart. Routed in one pass the trunk is clean (run f3c, 0
violations), so the router reads the jog back from the database narrower
than it wrote it. It then rips up the trunks to mend faults that are not
there. The wires of 240 nets that the repair had not touched changed, 212
of them trunks, and sign-off of that layout found the faults of run f2
again::

    fail opens: 177 of 59150 signal nets open: clknet_6_39_0_u_fft.datapath_clk (clkbuf_leaf_103_u_fft.datapath_clk/A on Metal1 at 508.400 1041.598 um does not reach clkload404/A), ...
    fail rules/Min_Area/Metal4: 125 in .../routing/violations.txt
    fail rules/Min_Area/Metal5: 197 in .../routing/violations.txt

Guides, the trunk rule, the clock layer range and pin access were not the
cause. The repair also read its changed nets on wire load models
(``EST-0027``), since no parasitics source was set.

Changes on f3c
--------------

- Every net whose pins are as they were is made special for the route, with
  its shapes copied into special wires, and is restored afterwards. The
  router keeps special wiring as it is. Guides of a held net are set aside
  meanwhile, because the router stops on them otherwise::

      [ERROR DRT-0218] Guide is not connected to design for net _00000_

- Signal nets with wires on Metal1 or Metal2 over a new, moved or resized
  cell lose their wires with the changed nets, so that they cannot block
  its pins.
- The extracted parasitics stay on every net that the repair leaves alone,
  and placement estimates replace them on the nets that it changes
  (``est::set_parasitics_src placement``).
- A clock buffer over the fanout of 8, or a buf_16 whose loads see more than
  0.38 ns at the slow corner, is copied onto its own input, with its loads
  split by place. A smaller buffer is sized up. Copies of a trunk driver
  carry the trunk rule, and their guides are laid as at the global route.
- The repair keeps margins of 15% for slew and capacitance and 0.05 ns for
  setup and hold. A second ``repair_design`` follows the hold repair.

Run on f3c
----------

The repair read::

    clknet_5_31_0_clk_regs: 3 of 6 loads to eco_clock_buffer_9 (slew 0.465 ns)
    delaynet_42_clk: 6 of 18 loads to eco_clock_buffer_11 (slew 0.122 ns)
    clock buffers sized up: 0, copied: 13
    [INFO RSZ-0038] Inserted 3 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    stage 5_3_eco_repaired
    slow  setup wns    0.068 tns      0.000   hold wns    0.130 tns      0.000
    fast  setup wns    3.002 tns      0.000   hold wns    0.050 tns      0.000

One pin stays over the data limit on placement estimates
(``wire11608/A``, 0.81 ns), which the second repair did not take.

With only the changed nets free, each pass of the router took 37 s against
3.5 minutes over the whole block. The route did not converge, however::

    nets routed again: 131 new or changed, 59013 held
    [INFO DRT-0199]   Number of violations = 580.
    ...
    [INFO DRT-0199]   Number of violations = 61.

Freeing the nets over changed cells as well did not help::

    nets routed again: 131 new or changed, 303 over changed cells; 58710 held
    [INFO DRT-0199]   Number of violations = 1774.
    ...
    [INFO DRT-0199]   Number of violations = 90.

Both runs were stopped in the router's late passes, so neither layout was
extracted or judged by sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - f3c
     - old stage on f3c
     - new stage on f3c
   * - untouched nets whose wires changed
     - none
     - 240 (212 trunks)
     - none (held)
   * - clock nets open
     - 0
     - 177
     - not judged
   * - router violations after the last pass
     - 0
     - 0
     - 61 to 90, not converged
   * - data slew over 0.8 ns at slow
     - 5 (worst 1.025 ns)
     - not judged
     - 1 on estimates (0.81 ns)
   * - clock fanout over 8
     - 13 flow, 10 sign-off
     - not judged
     - 0 on estimates
   * - clock tree slew at slow
     - 0.465 ns on 5 pins
     - not judged
     - not judged
   * - setup and hold WNS, flow
     - -0.106 and -0.003 ns
     - not judged
     - +0.068 and +0.050 ns on estimates

Trunks held alone, on run f4
----------------------------

Sign-off of run f4 failed on three hold endpoints at the fast corner and on
one net over the data slew limit at the slow corner::

    hold/func/fast_1p32V_m40C   -0.0266 ns, u_combine.captured1[63]$_DFF_P_/Q to u_combine.old_sums[63]$_SDFF_PN0_/D
    slew/func/slow_1p08V_125C   3 pins over; worst wire11608/A 0.8181 ns (at most 0.8)

The stage was cut down to these misses, on a copy of f4's results in
``build/eco_dev2`` (3 threads). A delay cell is put in front of each hold
endpoint (``old_sums[63]/D``, ``old_sums[54]/D`` and ``captured3[52]/SCD``),
and a buffer at the flop ``captured2[15]`` drives the long branch to
``wire11608``. The flow's fast corner carries the slow corner's aging derate,
so it reads these endpoints 0.05 ns worse than sign-off, and hold is timed
there on the typical extraction, which sign-off uses at every corner. The
clock buffer copies, the general repair and the clearing of nets over changed
cells were dropped, and only the 953 trunk nets are held as special wiring::

    u_combine.old_sums[63]$_SDFF_PN0_/D: hold -0.083 to 0.137 ns with sg13g2_dlygate4sd3_1
    u_combine.old_sums[54]$_SDFF_PN0_/D: hold -0.057 to 0.036 ns with sg13g2_dlygate4sd2_1
    u_combine.captured3[52]$_DFF_P_/SCD: hold -0.063 to 0.106 ns with sg13g2_dlygate4sd3_1
    wire11608/A: slew 0.821 to 0.233 ns with sg13g2_buf_2
    nets routed again: 8 new or changed; trunk nets held: 953

The route converged in five passes (201, 152, 152, 1 and 0 violations),
with no marker on Metal4 or Metal5 after the first pass. Metal2 and Metal3
spacing markers of the kind that stalled the runs on f3c cleared here once
the signal nets were free to move. One other endpoint stays at -0.037 ns in the flow's
pessimistic view of hold, where sign-off read none on f4. OpenROAD then
crashed while it wrote the pin access points back, before any wire reached
the database::

    [INFO DRT-0199]   Number of violations = 0.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

A one-pass route of f4 with the trunks held and nothing changed crashed in
the same place, so the crash comes from the held trunks and not from the
change. Running ``pin_access`` before the trunks were made special, and
``detailed_route -no_pin_access`` after, avoided that path, but the route
then stalled on spacing between Metal4 and Metal5 shapes, the pattern of
the misread trunk jogs::

    [INFO DRT-0199]   Number of violations = 366.
    [INFO DRT-0199]   Number of violations = 325.
    Viol/Layer      Metal4 Metal5
    Metal Spacing      136    189
    [INFO DRT-0199]   Number of violations = 314.

The router probably kept the design that ``pin_access`` had read, in which
the trunks were still ordinary nets with the trunk rule. This was not
checked, since the run was stopped in its fifth pass and wrote no marker
report.

.. list-table::
   :header-rows: 1

   * - figure
     - f4
     - trunks held, route in one session
     - trunks held, pin access first
   * - router violations after the last pass
     - 0
     - 0 (5 passes), then signal 11
     - 314 after 4 passes, stopped
   * - hold at the fast corner, the three endpoints
     - -0.0266 ns (sign-off)
     - +0.036 to +0.137 ns on estimates
     - as before
   * - data slew over 0.8 ns at slow
     - 3 pins, worst 0.818 ns (sign-off)
     - 0, 0.233 ns on estimates
     - as before
   * - layout written
     - yes
     - no
     - no

Neither run wrote a layout, so nothing of this stage was extracted or
judged by sign-off, and whether a clock net opened is not known.

Trunk rule lifted, run f5
-------------------------

The whole sign-off of run f5 (out folder ``build/signoff/f5``) failed on
three slew pins of one scan hop (``u_pair.slot[14].data[28]`` to
``u_pair.slot[0].data[21]``, 0.9998 ns) and on one antenna ratio of 230.5
on Metal2 at ``_73407_/B1``, which the router's own check passed. The stage
was pointed at those two: a buffer beside the flop takes every load of the
hop, and a diode sits beside the gate. For the route the trunk rule is
taken off every trunk net and put back afterwards, so that the trunks' wider
wires stand as legal and nothing is held as special wiring::

    u_pair.slot[14].data[28]$_DFF_P_/Q: slew 1.002 to 0.297 ns with sg13g2_buf_2
    _73407_/B1: diode eco_antenna_1 on net7592
    nets routed again: 3 new or changed; trunk rules lifted: 953
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.

Every route of the stage ended at 0 violations, without a trunk being
torn up, and each took about four minutes at 8 threads. The diode left
``net7592`` at a ratio of 217 in the tool's check, and three rounds of
antenna repair did not clear it. The final step's extraction then wrote the
``pclk`` net without connections, which the timing reader rejects::

    [ERROR STA-1670] build/flow/eco/results/6_final_slow.spef line 2255389, syntax error

That was not followed further. Run f6, with the changed clock tree, met
both misses without an ECO ("Clock tree judged on global-route parasitics" (run records)), so the stage is
left out of ``make signoff``. Its two targets are f5's and name cells of
f5's netlist.

Open points
-----------

The route converges with the trunk rule lifted, but the stage's result
cannot be timed until the extraction of the ``pclk`` net is understood, and
one antenna ratio stayed over the limit. The stage is not part of the
result. The clock tree slew, the clock trunk report and sign-off's drc, lvs,
antenna, routing, electrical and slack checks have not been run on an ECO
layout.
