First routed pass and sign-off
==============================

Run f2 took commit 59adbb6 from synthesis to GDS in ``build/f2`` at 8
threads, and ``signoff run signoff/chirp_acq.toml`` judged it in both modes
at the slow, typical and fast corners (out folder ``build/signoff/f2full``,
sign-off 1.6d, with the crossing, unread-input and retimed entries of commit
3aa38bb). It is the first whole sign-off run on a routed GDS.

What changed from f1
--------------------

Sign-off on the f1 layout, which a one-pass detailed route had finished in
50 minutes, called for three changes::

    fail setup/func/slow_1p08V_125C: -0.86921 ns (at least 0), u_seq.pass_channel[2]$_DFF_P_/Q to u_combine.old_sums[15]$_DFF_P_/D
    fail slew/func/typ_1p20V_25C: 665.69 ps (at most 150), u_combine.access_write[3]$_DFF_PN0_/CLK; 5 of 5755 pins over
    fail nets: 1 nets break an antenna rule: net8191 on Metal2 at _66048_/B2 (ratio 215.50, at most 200.00)

- The channel select of the combining unit crossed the die to a 4:1 mux of
  the four banks' captured words. Each bank's capture is now masked by its
  own select and the old sums are the OR of the four words. This is the last
  RTL change, and the RTL is frozen with it.
- The leaf buffers for sinks that the tree builder hung on trunk nets
  grouped sinks by x alone, so one buffer drove flops 900 um apart. Groups
  now hold sinks within 40 um.
- Detailed routing is one pass over all nets, and antenna repair may take
  five rounds with a margin.

Sign-off of f2
--------------

27 checks passed, among them DRC (0 violations), LVS, antennas, routing,
the grid, static IR drop (0.134%, 1.6 mV), crossings, equivalence, the RTL
comparison, the bench on the netlist, coverage (lines 99.8%, branches
98.2%), mutants (90% and 85%) and clocks (port skew and clock-pin slew).
Three failed::

    FAIL  electrical   15 of 19 items passed, 283 s
            fail slew/func/slow_1p08V_125C: 54 pins over; worst wire7925/A 1.077 ns (at most 0.8), wire7806/A 1.063 ns (at most 0.8)
            fail slew/func/typ_1p20V_25C: 6 pins over; worst _85417_/A1 0.8039 ns (at most 0.8), ANTENNA_37/A 0.8038 ns (at most 0.8)
    FAIL  slack        36 of 39 items passed, 284 s
            fail setup/func/slow_1p08V_125C: -0.20452 ns (at least 0), u_combine.step4_valid$_DFF_PN0_/Q to u_combine.access_address1[0]$_DFFE_PP_/D; 2 of 12198 endpoints miss, by 0.4066 ns in all
            fail hold/func/fast_1p32V_m40C: -0.030689 ns (at least 0), u_combine.captured3[60]$_DFF_P_/Q to u_combine.old_sums[61]$_SDFF_PN0_/SCD; 7 of 12015 endpoints miss, by 0.1639 ns in all
    ERROR record       0 of 1 items passed, 0 s

The shift mode reads the same hold miss and meets setup by 1.339 ns.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, slow
     - -0.205 ns
     - +0.092 ns
   * - func, typical
     - +2.433 ns
     - +0.046 ns
   * - func, fast
     - +3.333 ns
     - -0.031 ns
   * - shift, slow
     - +1.339 ns
     - +0.159 ns
   * - shift, fast
     - +5.898 ns
     - -0.031 ns

Power over the workload run is 31.9 mW, of which the clock takes 15.0 mW
and the macros 5.9 mW. Wire length is 3.33 m with 383,810 vias, and cell
utilization of the core 62.8% after the tree and repairs.

The project's clock checks on the same layout read::

    clk skew at slow, func mode: 0.683 ns over 5471 sinks (limit 0.600)
    clk skew at typ, func mode: 0.468 ns over 5471 sinks (limit 0.600)
    clk skew at fast, func mode: 0.378 ns over 5471 sinks (limit 0.600)
    clock tree slew at slow, func mode: worst 0.431 ns at clkbuf_sinks_3613371/A over 11182 pins (limit 0.400)
    clock trunk report: 6655 trunk and 15447 leaf segments on 2351 clock nets, 826 findings

The latest sink, ``u_seq.block_number[1][5]``, hangs on a leaf fed over a
trunk that must go round the ``u_acc3`` macro: Metal4, the only vertical
trunk layer, is blocked over every macro. Of the trunk report's 826
findings, 771 are trunk segments on Metal2 or Metal3, 647 of them shorter
than 5 um at a buffer's input pin, and 55 are leaf segments on Metal4 or
Metal5.

Parasitics of the flow
----------------------

The first clock checks on f2 read 1.203 ns of skew. The flow extracted with
the kit's magic-derived rule files, which gave 1,671 pF of wire capacitance
against 545 pF from the kit's pattern rules that sign-off uses. The flow
now extracts with the pattern rules and takes the capacitance 12% up and
down for the slow and fast corners, after which the ECO stage read -0.341 ns
of setup where sign-off reads -0.205 ns.

ECO on the routed database
--------------------------

The ECO stage on f2 (``make eco``, out folder ``build/signoff/f2eco``)
inserted 53 hold buffers and 7 repair buffers and rerouted 162 nets, but
the router's rip-up broke 140 clock nets with their double-width rule::

    fail opens: 140 of 58834 signal nets open: clknet_5_28_0_u_input.datapath_clk (clkbuf_leaf_158_u_input.datapath_clk/A on Metal1 at 1062.320 1064.277 um does not reach clkload280/A), ...
    fail rules/Min_Area/Metal4: 83 in .../routing/violations.txt
    fail rules/Min_Area/Metal5: 163 in .../routing/violations.txt

Setup also read -0.434 ns after it. The ECO stage is therefore not part of
the result, and the last violations are met by margins in the flow instead.

The scan shift simulation passes on the routed f2 netlist through all eight
chains (``make scan-shift SCAN_DB=build/f2/results/6_final.odb``)::

    SCAN chain 7: 295 flops, 256 bits out after 295 cycles as shifted in
    SCAN PASS every chain

Clock balancing, runs f3 to f3c
-------------------------------

The skew of f2's tree, 0.938 ns at the slow corner before routing, comes
from two causes. The branches that serve the cells west of the monitor
keep-out end on its edge, so the leaves of the west edge, the sample port
registers among them, were fed over 500 to 700 um of wire and lagged the
mean arrival by up to 0.83 ns. And the tree builder balances gated subtrees
only coarsely. Commit 0143cf9 feeds each clock gate whose sinks' range is
off its clock's mean, and then each leaf that lags the mean by more than
0.12 ns, from the net of its own buffer tree that brings it closest, and
undoes every move that does not help. On f2's placement (run f3) the tree
report read::

    slow  clk  sinks  5471  latency 2.710 to 3.471  skew 0.761  sink slew 0.127  port registers within 0.313 of mean 2.804
    fast  clk  sinks  5471  latency 1.302 to 1.726  skew 0.424  sink slew 0.109  port registers within 0.119 of mean 1.372

against 0.938 ns and 0.534 ns before, and every macro now leads its flops
by 0.125 to 0.250 ns, where four had been outside that window.

Run f3 then stopped at global route on a clock net that a move had left
without a load; such buffers are now removed. Its rerun placed the same
moves again on global-route parasitics after the hold repair, which left
-0.668 ns of hold at the slow corner, and its detailed route was lost when
the script changed during the run. Run f3b moved the clock moves ahead of
the repair and stopped twice with::

    [ERROR EST-0104] inconsistent parasitics state

at the first repair after the incremental global routes. The moves at
global route were taken out again, and run f3c routes f3's tree with the
repair margins widened to 35% for slew and capacitance and 0.08 ns for
hold.

Run f3c
-------

Run f3c routed f3's tree (commit 3aedb35's flow) and was judged by a whole
sign-off run (out folder ``build/signoff/f3c``). Setup and hold are met in
both modes at every corner, and 26 checks pass, DRC (0 violations), LVS,
antennas, IR drop (0.126%), the RTL comparison and the mutants among them::

    FAIL  electrical   11 of 20 items passed, 211 s
            fail fanout/func/slow_1p08V_125C: 10 pins over; worst delaybuf_42_clk/X 18 (at most 8), clkbuf_5_24_0_clk_regs/X 16 (at most 8)
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_pair.slot[0].data[21]$_DFF_P_/SCD 1.025 ns (at most 0.8), _66069_/A1 1.022 ns (at most 0.8)
    FAIL  clocks       15 of 16 items passed, 313 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.64534 ns (at most 0.5), u_input.port_sample[9]$_DFF_P_/CLK at 1.991, mean 2.636; 16 of 136 port registers over
    SIGNOFF FAIL chirp_acq (not signed off): 26 passed; failed: slack, clocks, electrical; open: record

The slack check failed only on pending rows of f2 that no longer had a
miss under them; the rows were replaced by f3c's.

.. list-table::
   :header-rows: 1

   * - figure
     - f2
     - f3c
   * - setup WNS, func, slow
     - -0.205 ns
     - +0.018 ns
   * - hold WNS, fast
     - -0.031 ns
     - +0.032 ns
   * - data slew misses at slow
     - 54 (worst 1.077 ns)
     - 5 (worst 1.025 ns)
   * - clock fanout misses
     - 0
     - 10 (worst 18)
   * - port registers against the mean
     - met
     - 0.645 ns, 16 registers
   * - clk skew, slow / typical / fast
     - 0.683 / 0.468 / 0.378 ns
     - 1.347 / 0.858 / 0.635 ns
   * - clock tree slew at slow
     - 0.431 ns on 11 pins
     - 0.465 ns on 5 pins
   * - clock-trunk findings
     - 826
     - 813
   * - power, workload
     - 31.9 mW
     - 32.2 mW
   * - keep-out ring against the rest
     - 1.785
     - 1.691

The wider repair margins met timing. The clock moves after the tree made
the skew worse once routed: the west-edge leaves, the sample port registers
among them, were moved on a straight-wire estimate and arrive up to 0.65 ns
early, and the moved branches were hung on trunk nets without counting
their loads, which breaks the kit's fanout limit of 8. The next run needs
the moves to skip feeds that already carry eight loads and to judge a move
on global-route parasitics once the EST-0104 stop is understood. The scan
shift simulation passes through all eight chains of f3c's netlist.
