Integration notes
=================

``chirp_acq`` is the preamble acquisition engine of the gateway chip, one
hardened block in IHP SG13G2 with nine SRAM macros. Its die is 2,205.63 x
1,470.42 um. Signals are routed on Metal2 to Metal5 and its supply pins are
TopMetal1 straps. TopMetal2 is left to the chip. The function, the registers
and the port protocols are given in the specification and the interface
specification.

Figures name their run. Run f6 is the flow of commit 05cc914 in
``build/flow``, and run f6z7 the ECO stage on f6's routed database in
``build/flow/eco``, with the trunks routed in held sessions and the setup
pass of the run record "ECO trunks over displaced signal metal: runs f6z5 to
f6z7". Run f6z7h is the delivered layout: the functional ECO on f6z7's final
database in ``build/flow/feco``, which keeps the settings holding register's
clock gate closed while ``presetn`` is asserted (the run record "Settings
hold gate closed during presetn: functional ECO run f6z7h"). It adds one AND
gate and routes its three nets and the two clock port trunks, so the clock
tree, every other cell and wire and the ports of f6z7 are kept. It is judged
by ``signoff run signoff/chirp_acq_feco.toml`` with the out folder
``build/signoff/chirp_acq_feco_record`` and by the project's own checks, and
its timing views were written by the view step of ``flow/finish.tcl`` in its
build. Sign-off passes every check on f6z7h, and so does every own check, the clock-trunk report among them. Figures of f6z7 below hold for f6z7h where the
text says so, and figures of earlier runs (f6y, f6u, f6t, f6s, f6e) were not
measured again unless the text names a later run.

Ports
-----

Each port's budget is the delay outside the block, counted from the mean clock
arrival at the block's registers of the port's clock, with a minimum of 0. A
top whose own registers for these ports are clocked at that arrival sees the
budgets as given. Every input is driven by ``sg13g2_buf_4`` and every output
drives 10 fF in the block's constraints. Pin positions are in the pin table,
and their order along each edge in ``flow/pin_order.cfg``.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - clock
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_chan``, ``smp_last``
     - west, Metal3
     - ``clk``
     - 3.5 ns
     -
   * - ``smp_ready``
     - west, Metal3
     - ``clk``
     -
     - 4.35 ns
   * - ``rpt_valid``, ``rpt_chan``, ``rpt_timing``, ``rpt_doppler``,
       ``rpt_score``, ``rpt_symbol``
     - east, Metal3
     - ``clk``
     -
     - 4.35 ns
   * - ``rpt_ready``
     - east, Metal3
     - ``clk``
     - 3.5 ns
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - south, Metal2
     - ``pclk``
     - 9 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - south, Metal2
     - ``pclk``
     -
     - 9 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south, Metal2
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - south, Metal2
     - ``pclk``
     - 40% of the period
     - 40% of the period
   * - ``rst_n``
     - south, Metal2
     - asynchronous
     - at most 8.6956 ns to the block's flops
     -
   * - ``presetn``
     - south, Metal2
     - asynchronous
     - at most 20 ns to the block's flops
     -
   * - ``scan_en``, ``test_mode``
     - south, Metal2
     - static in each mode
     -
     -

``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are not read. The mean register
clock arrival in run f6 is as follows. The ECO stage of f6e moved the mean
that the port-register check reads by at most 1 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.635 ns
     - 1.646 ns
     - 1.154 ns
   * - ``pclk``
     - 1.157 ns
     - 0.722 ns
     - 0.502 ns

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other and enter on Metal4 at the
middle of the south pins. Every path between them inside the block is bounded
by the block's own constraints.

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 8.6956 ns (115 MHz)
     - 40 ns
     - 0.26 ns
     - 0.05 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

Timing is signed off at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C). Cell delays carry a late derate of 1.1235 at the slow corner
(5% OCV and the 7% aging derate of the long-life grade) and 1.05 at the other
corners. Early cell delays and all net delays carry 0.95 and 1.05. The maximum
transition is 0.8 ns on data nets and 0.4 ns on clock nets at every corner.
The block's own clock tree gives it the following insertion delay from its
clock pins, as written in the timing views of run f6e:

.. list-table::
   :header-rows: 1

   * - clock
     - slow, earliest to latest
     - fast, earliest to latest
   * - ``clk``
     - 2.161 to 3.124 ns
     - 0.972 to 1.352 ns
   * - ``pclk``
     - 0.946 to 1.253 ns
     - 0.424 to 0.535 ns

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchronizer of
its own clock, so the top may release it at any time. The minimum length is
four cycles of the domain's clock, 35 ns for ``rst_n`` and 80 ns for
``presetn``, with the clock running. Either reset may be applied alone, and
the order of the two is free. ``smp_ready`` stays 0 after ``rst_n`` until the
settings have crossed from the ``pclk`` domain, and ``apb_pready`` stays 0
until two ``pclk`` cycles after ``presetn`` rises. The outcome of each reset
alone is given in the interface specification (Resets).

Scan
----

Every flop is a scan flop, and the clock gates take their test enable from
``scan_en``. The flops are stitched into eight chains by location, and no
chain crosses domains. The chain order of a build is written to
``reports/scan_chains.txt`` of its folder.

.. list-table:: Scan chains of runs f6 and f6e
   :header-rows: 1

   * - chains
     - ports
     - shift clock
     - flops each
   * - 0 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 780
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 295

To enter shift mode, stop both clocks, set ``test_mode`` to 1, which bypasses
the reset synchronizers so that the tester drives the flops' resets directly,
hold ``rst_n`` and ``presetn`` high, and set ``scan_en`` to 1. Both clocks
then shift at 25 MHz (40 ns). ``scan_en`` and ``test_mode`` must change only
while the clocks are stopped. In function mode both are 0.

Supply and power grid
---------------------

The block has one supply pair. ``VDD`` and ``VSS`` are 29 TopMetal1 straps
each, 2.2 um wide at a pitch of 75.6 um, running the height of the core. The
chip joins them from its TopMetal2 grid. Inside the block the straps feed the
Metal1 rails of every row through stacked vias, and Metal5 straps over each
SRAM join its supply pins. The block draws nothing on TopMetal2.

The static drop of run f6z7 at the power of the workload run is 1.56 mV
(0.130%), the larger of the two rails, with ideal supplies at the TopMetal1
straps (f6y: 1.57 mV; f6u, f6t and f6s as f6y; f6e: 1.58 mV on ``VDD`` and 1.22 mV on ``VSS``). The drops of the block and the chip add, so the chip's
own drop to the straps must stay within the rest of the 2% limit of each rail.

.. list-table:: Power of run f6z7, workload run, function mode, typical corner (f6y the same)
   :header-rows: 1

   * - part
     - power
   * - clock network
     - 15.0 mW
   * - flops
     - 7.7 mW
   * - macros
     - 5.9 mW
   * - combinational logic
     - 3.5 mW
   * - leakage
     - 0.02 mW
   * - total
     - 32.0 mW

The activity comes from a simulation without cell delays, so glitch power is
not included.

Monitor keep-out
----------------

The keep-out for the chip's ring-oscillator process and aging monitor is the
box from (514.56, 514.08) to (955.68, 956.34) um, 441.12 x 442.26 um. It holds
no cell of the block and no block metal on Metal1 to Metal3, which are left to
the monitor. The block's Metal4, Metal5 and TopMetal1 cross it.

The monitor reaches its supply and the chip's TopMetal2 through a monitor
access window of 60 x 20 um at the keep-out's centre. The window is kept free
of the block's Metal4 and Metal5. Its west part holds one ``VDD`` and ``VSS``
pair of the TopMetal1 straps, which are the monitor's supply taps. Its east
part is also free of TopMetal1, for the monitor's signal via stacks from
TopMetal2. The floorplan stage prints the exact box as ``monitor access
window X0 Y0 X1 Y1`` (um) in its log. In runs f6 and f6e it is the box from (710.16,
725.21) to (770.16, 745.21) um, and the abstract leaves it open on Metal4,
Metal5 and TopMetal1.

Abstract and antennas
---------------------

``signoff/views/chirp_acq.lef`` is the block's abstract (``make lef``,
``scripts/abstract_lef.tcl``): the outline, the signal pins on Metal2 to
Metal4, the supply pins on the TopMetal1 straps, and obstructions over the
rest of Metal1 to TopMetal1 with the keep-out and the monitor access window
left open. Each signal pin carries the antenna areas of the cell pins that
its net joins inside the block, from the cells' LEF files: an
``ANTENNAGATEAREA`` (oxide model ``OXIDE1``) for the gates that a wire of the
chip charges through the pin, and an ``ANTENNADIFFAREA`` for the drivers and
diodes that discharge it, both on the pin's layer. On the delivered layout
73 pins have a gate area (the input buffers and hold delay cells behind the
inputs), 100 have a diffusion area (the output buffers), and 18 inputs that
the block leaves unconnected (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``) have
neither. The block's own metal on those nets is not given
(``ANTENNAPARTIALMETALAREA``); the block's antenna check covers it up to the
pin. The chip's antenna repair reads the areas from the abstract, so a
net of the chip that reaches an input pin on a lower metal than its driver
is judged with the block's gate. ``make check-lef`` compares the abstract
with the routed database, antenna areas included, and fails on a copy with
one pin moved and on a copy with one gate area doubled
(``make check-lef-bad``).

Timing views
------------

``signoff/views/chirp_acq_slow.lib``, ``signoff/views/chirp_acq_typ.lib`` and
``signoff/views/chirp_acq_fast.lib`` describe the cell ``chirp_acq`` in
function mode, with the abstract
``signoff/views/chirp_acq.lef``. ``make views`` writes them from the routed
database, one corner in each OpenROAD session, from the block's SDC without
its driving cells.

OpenROAD's ``write_timing_model`` leaves out the timing derates. The view step
therefore times every arc of a stream, APB and scan port again on the flat
layout with the corner's derates and parasitics, and replaces the tool's
values. The tool's own views are not kept, so their error against the
derated views was not measured on runs f6 and f6e. The view step also writes the
transition limits on every signal pin, 0.4 ns on ``clk`` and ``pclk`` and
0.8 ns on the rest.

To use the views:

- Read the slow view for the slow corner, the typical view for the typical
  corner and the fast view for the fast corner. The typical view, like the
  slow one, gives the late clock-to-output delays.
- Propagate the top's clocks to the block's clock pins. The arcs count from
  those pins and include the block's insertion delay. With an ideal clock
  OpenSTA takes that delay out of the arcs again.
- Set the cell derates of the block's instance to 1.0, early and late. The
  views hold the block's derates already, and the top's would be applied a
  second time to its clock-to-output arcs. The rising ``rpt_valid`` arc of the
  slow view of run f6 was 4.56 ns at 10 fF, so a late derate of 1.1235 would
  take 0.56 ns of slack from it.
- Judge hold on output ports with the fast view.

The views leave out:

- The early clock-to-output delays at the slow corner and the late ones at the
  fast corner. Each view has one table per output, late in the slow view and
  early in the fast view. In run f6e, hold on an output reads up to 0.795 ns
  better through the slow view than flat, and setup up to 0.228 ns better
  through the fast view (both at ``rpt_doppler[2]``).
- Derates on the arcs of ``rst_n`` and ``presetn``, which keep the tool's
  values. Both are asynchronous and bounded by their own maximum delay.
- The input transition. The setup and hold constraints are scalars, taken
  with an ideal input edge, and the pin limit of 0.8 ns bounds the edge.
- Scan shift mode, paths inside the block and between its clocks, power, and
  the unread inputs, which have no arcs. ``VDD`` and ``VSS`` appear as input
  pins without arcs.

``make check-views`` times every stream and APB port flat on the routed layout
with the corner's parasitics, and again through the view in OpenSTA with
clocks at 0 at the ports and no uncertainty. It fails when a slack differs by
more than 10 ps on an input, or on the output side that the view holds, when a
pin lacks its transition limit, or when the view's library or conditions are
not those of its corner. ``make check-views-bad`` shows it failing on an
edited slow view without the aging derate and on one with the data limit on
its clock pins. On run f6e the largest differences were, as on f6:

.. list-table::
   :header-rows: 1

   * - ports
     - slow, setup
     - slow, hold
     - fast, setup
     - fast, hold
   * - ``clk`` inputs
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``clk`` outputs
     - -7.7 ps
     - not held
     - not held
     - +2.8 ps
   * - ``pclk`` inputs
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``pclk`` outputs
     - -7.9 ps
     - not held
     - not held
     - +2.4 ps

The output differences come from the linear interpolation of the view's load
table at 10 fF.

Open items
----------

Sign-off of run f6z7h passes every check, so the block is signed off by
sign-off, and every own check passes on it, the clock-trunk report among
them. Its timing, clock, power, IR-drop and keep-out figures equal those of
f6z7, which ``make signoff`` from an empty build folder on a fresh clone had
rebuilt byte for byte (the run record "Clean rebuild of run f6z7: make
signoff from an empty build folder"). The ECO stage still reroutes more nets than it selects,
mutant survivors stay listed, and the statistics crossing with ``rst_n``
free rests on the release edges of the reset synchronizer. Each item stands
in ``signoff/pending`` with its figure and cause. The flow's own extraction attaches the ``clk`` port
net to the ``pclk`` port buffer's input, where sign-off's extraction and one
in a fresh session are right; the net is 24 um long and the project's clock
checks read its lack on every ``clk`` arrival alike ("ECO stage on run f6:
clock leaves and a full reroute" (run records)).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - mutant survivor 98
     - 1 survivor of the mutant check, which its own proof (``make
       survivor-proofs``) shows to form pairs only from complete lists
     - none
     - f6z7, sign-off
   * - ECO stage
     - 2,078 nets routed again, about 1,800 of them selected by the stage's
       passes and the rest moved by the router in passes where they keep
       their guides (f6y: 9,262, with every trunk routed again)
     - only altered nets rerouted
     - f6z7, sign-off ``frozen``
   * - statistics crossing with ``rst_n`` free, clocks as a ratio
     - the crossing proof's task ``snapshot_ratio_rst_n`` fails (a trace of
       58 steps in which one pclk period spans four clk periods); at the
       clocks' periods it is proved with the six reset edges that the block
       gives at the register file, holds with five and fails with four
     - none
     - ``make crossing-proof`` on the patched register file

Closed on f6z7 by the ECO stage, and kept on f6z7h: the clock-trunk report (0 findings on 955
trunk and 1,401 leaf nets), the macro clock lead (all nine macros 0.117 to
0.205 ns ahead of their flops at slow; f6z5: ``u_combine.u_acc2`` at
0.308 ns), with clk skew 0.587 ns slow, 0.347 ns typical, 0.242 ns fast
against 0.6 ns (f6z4: 0.619 ns slow), the port registers 0.154 ns from the
mean at slow against the plan's 0.17 ns, and setup +0.057 ns and hold
+0.050 ns at sign-off (f6y: +0.030 and +0.047 ns).
