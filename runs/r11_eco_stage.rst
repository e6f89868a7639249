ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``) repairs the routed database of a frozen
build in place. On run f2 its detailed route opened 140 clock nets that
carry the trunk rule (``runs/r10_routed_pass.rst``). This record covers the
cause, the changed stage, and its runs on a copy of f3c's results in
``build/eco_dev`` (``FROZEN_BUILD=build/eco_dev``, ``FLOW_BUILD=build/eco_dev/eco``,
4 threads).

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

Changes
-------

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

Open points
-----------

A route of five passes with marker reports (the second run's settings)
left 95 markers, none of them on Metal4 or Metal5 and none of a trunk
against itself. 82 lie on Metal2 between two nets, most of them spacing::

    violation type: Metal Spacing
            srcs: net:net8238 net:net7090
            bbox = (702.7950, 1018.8200) - (703.0000, 1019.0000) on Layer Metal2

Whether one net of each pair is held, and so cannot give way, has not been
checked. Until the route converges the stage is not part of the result,
and the clock tree slew, the clock trunk report and sign-off's drc, lvs,
antenna, routing, electrical and slack checks have not been run on its
layout.
