Settings hold gate closed during presetn: functional ECO run f6z7h
===================================================================

Cause
-----

The settings holding register ``u_regs.settings_hold`` is loaded through
the clock gate ``u_regs.u_hold_gate``, whose enable was ``settings_send``.
``presetn`` clears the request and the pclk synchronizers and sets ``dirty``,
so ``settings_send`` stayed at 1 through the whole reset and the register
loaded the reset set at the first pclk edge inside it. A request that had
already reached the first stage of ``u_settings_request_sync`` was still
captured into ``config_*`` one or two clk edges later, up to 2.6 ns before or
6 ns after that load. Zero-delay simulation takes either word whole, so the
bench passed, while with the wire delays that the SDC allows on that path
the clk domain could hold a mix of the earlier set and the reset set (for
example enable 1, channel mask 0xe3 and SF code 2 from an earlier set of
mask 0x03 at SF7 and the reset set of mask 0xff at SF9) for about 14 clk
cycles.

The crossing proof (``make crossing-proof-bad``) shows it on the frozen
register file: abc pdr finds a counterexample of about 48 steps in which
``presetn`` falls in the step where the first synchronizer stage takes a new
request, and the holding register loads the reset set at the next pclk
edge, two clk edges before the capture.

Fix
---

``eco/hold_gate_reset.patch`` ANDs the register reset into the gate's
enable (``hold_load = settings_send & presetn``), so the holding register
keeps its set while ``presetn`` is asserted. A capture in flight ends within
three clk cycles of the request's fall, well inside the minimum ``presetn``
of four pclk cycles. The patch also states the reason in the SDC's
exception. Outside a reset the enable is unchanged, so the bench sees no
difference, and the crossing proof passes on the patched copy.

The RTL and the layout of run f6z7 are frozen, so the change is a
functional ECO on f6z7's final database (``flow/feco.tcl``, make target
``feco``, build ``build/flow/feco``): one ``sg13g2_and2_1``
(``u_regs.hold_load_cell``) goes beside the gate cell, between the
enable's net and the gate's ``GATE`` pin, with its second input on the
branch of the register reset tree that reaches the enable's flops
(``settings_request``, ``dirty`` and the acknowledge and configured
synchronizers) earliest. At ``presetn`` the enable can rise once those
flops are reset, so the AND gate is closed by then. Every other cell is
locked while the new one is legalized, and every other net gives up its
guides for the routing session, so that only the three nets that the gate
touches are routed. The stage fails if any other net's wires change.

Trial on f6's routed database
-----------------------------

The stage was first run on the flow's own final database (f6, ``FROZEN_BUILD``
set to the flow's build), while the ECO stage of f6z7 was still being
rebuilt. Its first attempts stopped on the stage's own wire check:

- Taken as the wire's length and size, the signature moved on every net,
  because the length comes back as a pointer. It is now a checksum of each
  net's shapes.
- With that checksum, 2 nets besides the three had changed: ``clk`` and
  ``pclk``, each with one shape fewer (10 against 9). The router drops the
  Metal4 run from each clock port's pin to its first via when it reads the
  trunk back, as the ECO stage's last pass found before. The stage now
  routes the two port trunks again alone afterwards, on Metal4 and Metal5
  with every other net held, as that pass does.

The third attempt routed the three nets, routed the port trunks to the same
shapes as before, and changed no other net::

    port trunk clk: the same shapes
    port trunk pclk: the same shapes
    nets routed: u_regs.settings_send net11696 u_regs.hold_load
    other nets with changed wires: 0 ()

The router reported 363 metal spacing violations in the first session and
726 in the second, each on the wires of a single clock net (a trunk, leaf or
delay-cell net) that the session held, and none on the three nets. A routed
database read back shows such spacing on clock wires, which the router
cannot repair without guides (``flow/eco_guides.tcl``). Sign-off's ``logic`` group on that trial (frozen
left out, since its start is f6z7's database) passed equivalence with the
synthesis of the patched copy (30 s), structure and crossings.

First layout: a fanout of 9
---------------------------

The first layout of the stage on f6z7's database put the AND gate's reset
input on the branch that resets ``u_configured_sync.second``, whose driver
already had 8 loads. Sign-off failed ``electrical`` on it in both modes at
every corner::

    FAIL  electrical   13 of 19 items passed, 104 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout11705/X 9 (at most 8)

Every other check that had run by then passed on it (frozen, equivalence,
crossings, slack, clocks, gate simulation, power, IR, routing, LVS). The
stage now takes the earliest branch among those with a load to spare under
the kit's fanout limit of 8. The branch of ``dirty`` has 7 loads, so the gate
went there:

.. list-table::
   :header-rows: 1

   * - reset pin
     - branch
     - loads
     - reset arrival, slow
   * - ``settings_request``, ``u_settings_acknowledge_sync.second``
     - ``net11694``
     - 8
     - 5.483 ns
   * - ``dirty``
     - ``net11705``
     - 7, then 8 with the gate
     - 4.659 ns
   * - ``u_configured_sync.second``
     - ``net11696``
     - 8
     - 4.506 ns
   * - ``u_regs.hold_load_cell/B``
     - ``net11705``
     -
     - 4.688 ns

The handshake's enable can rise at a ``presetn`` that meets a transfer only
once ``settings_request`` or the acknowledge synchronizer is reset, 0.8 ns
after the gate's reset input has fallen. Only with an idle handshake can the
configured synchronizer be the last flop that lets it rise, and then no
capture is in flight.

Result
------

f6z7 itself was rebuilt first by ``make eco`` on a fresh clone of commit
6a0a43c from an empty build folder (01:41 to 06:37, at eight threads beside
the trials above and the proofs): its final GDS, netlist and parasitics have
f6z7's sizes to the byte, and its abstract and three timing views equal
f6z7's committed views byte for byte. The second layout of the stage took 20
minutes at eight threads for its placement and both routing sessions, and
the hand-off 4 minutes. ``signoff run signoff/chirp_acq_feco.toml -D
results=build/flow/feco/results --record`` read::

    PASS  electrical   19 of 19 items passed, 181 s
    PASS  slack        39 of 39 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  frozen       6 of 6 items passed, 382 s
    PASS  lvs          13 of 13 items passed, 998 s
    PASS  rtl          7 of 7 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS chirp_acq_feco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f6z7
     - f6z7h
   * - setup, func, slow
     - +0.057 ns
     - +0.057 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
   * - power, workload
     - 31.97 mW
     - 31.97 mW
   * - IR drop
     - 1.56 mV
     - 1.56 mV
   * - cells added, removed, resized (against the stage's start)
     - 6, 0, 16 (against f6)
     - 1, 0, 0 (against f6z7)
   * - nets rerouted
     - 2,078 (against f6)
     - 3 (against f6z7)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - synthesis compared with, cells
     - 49,748 (frozen RTL)
     - 49,536 (patched copy)

The two port trunks that the stage routes again came back with the shapes
they had, so sign-off counts only the gate's three nets. The own checks on
f6z7h all passed with f6z7's figures: clk skew 0.587, 0.347 and 0.242 ns,
clock tree slew 0.263 ns at slow, port registers 0.154 ns at slow, macro
clock leads 0.117 to 0.205 ns, the clock-trunk report with 0 findings, the
abstract (73 pins with a gate area, 100 with a diffusion area), the timing
views (largest judged differences 7.9, 4.8 and 2.8 ps), the scan shift of
every chain, the run-time kit, the floorplan (28 items), the four-state
reset check on the patched copy and the keep-out power (ring 1.793 times the
rest), each with its failing input where it has one. The views differ from
f6z7's in the cell area and in arcs by at most 0.25 ps.

Not run
-------

``make signoff`` as one command on this commit: its parts were run one by
one as above, in the clone of commit 6a0a43c for the flow and the ECO stage,
and in the project's checkout for the rest. The crossing proof does not
cover ``test_mode`` at 1, where the reset synchronizers are bypassed.
