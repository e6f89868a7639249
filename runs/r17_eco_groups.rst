ECO tidy passes with trunk groups and grown leaf obstructions: run f6u
=====================================================================

Run f6t left 21 findings in the clock-trunk report: 4 trunk wires on Metal3
on the two trunks into the trimmed macro clock buffers, which kept the diode
pass's wires, 16 leaf wires on Metal4 and Metal5 on 13 leaves, and one
signal net 0.355 um from a trunk wire. This record changes the two tidy
passes of the ECO stage (``flow/eco_tidy.tcl``) and gives run f6u: the
databases of f6t up to the diode pass, then the tidy passes and the port
pass of this commit.

What changed
------------

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - cause
   * - trunk
     - each trunk left on Metal2 or Metal3 is routed again in a group with
       the trunks whose Metal4 or Metal5 wires lie nearer than double
       spacing to its input pins; a group keeps its new wires only if every
       member passes the antenna rule and the spacing check, and otherwise
       gets all its earlier wires back
     - ``clknet_5_8_0_clk_regs`` ran on Metal4 0.01 um beside the input pin
       of ``clkbuf_macro_u_input.u_raw0.u_macro``, so that no via stack of
       ``clknet_3_2_0_clk_regs`` could land on it; routed alone, that trunk
       came 0.08 um from it (f6t)
   * - trunk
     - a Metal5 obstruction, for the pass's router call, over each antenna
       diode of such a trunk and the input pin nearest to it, grown by
       10 um, where that pin lies more than 100 um above or below the
       trunk's driver
     - ``clknet_3_3_0_clk_regs`` runs 330 um on Metal4 (the vertical layer)
       into the input of ``clkbuf_macro_u_fft.u_bank0.u_macro``; routed
       alone it joined its diode on Metal5, above the run, and broke the
       rule on Metal4 (ratio 441 against 200, f6s and f6t)
   * - leaf
     - the Metal4 and Metal5 obstructions for the leaves that had wires
       there cover each such leaf's guides grown by one global-routing cell
       (7.2 um), less 1.5 um round every pin of the leaf's cells, in place of
       boxes 1 um wider than the wires
     - 13 of 32 such leaves stayed up there on f6t; under obstructions over
       the whole guides, 8 did, with runs just outside the guides
       (``clknet_4_0_0_u_pair.shadow[2].shadow_clk`` 0.86 um beside its
       guide column)
   * - leaf
     - a leaf whose guides cross the keep-out, where Metal1 to Metal3 are
       obstructed, keeps f6t's obstructions 1 um wider than its Metal4 and
       Metal5 wires
     - the first build of f6u, with grown-guide obstructions for every such
       leaf, failed sign-off's routing and DRC checks at the keep-out's
       south-east corner (below)

What the trials found
---------------------

The trials ran on copies of f6t's diode-pass database in build folders of
their own, from working copies of ``flow/eco_tidy.tcl``.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - trunk groups and grown leaf obstructions, both passes, six threads
     - ``clknet_3_2_0_clk_regs`` kept its new wires, routed with
       ``clknet_5_8_0_clk_regs``; ``delaynet_96_clk`` with the two trunks
       over its diodes' pins; ``clknet_3_3_0_clk_regs`` got its earlier
       wires back (antenna rule). One leaf of 32 left on Metal4 and Metal5;
       the clock-trunk report on the leaf pass's database: 7 findings (3
       trunk wires of ``clknet_3_3_0_clk_regs``, 3 leaf wires, the corner at
       ``net10269``). The same scripts at eight threads on the clean clone
       (stopped after the leaf pass): the same 7 findings
   * - Metal5 obstructions over every diode of such a trunk and its nearest
       pin, trunk pass only, four threads
     - ``clknet_3_3_0_clk_regs`` joined its diode by a Metal4 jog north of
       the buffer's pin and passed the antenna rule with Metal4 and Metal5
       wires only. The obstruction near the pins of ``delaynet_96_clk``
       (34 um above its driver) made ``clknet_1_1_2_u_combine.datapath_clk``,
       one of its group, come nearer than double spacing to two signal nets
       (``_01322_``, ``net1197``), so the whole group took its earlier wires
       back (11 Metal2 and Metal3 wires of ``delaynet_96_clk``). The
       obstruction is now kept to pins far above or below the driver
   * - the leaf pass's router call
     - the obstructions, 20,624 boxes on Metal4 and Metal5, overlap other
       nets' fixed metal: the router counted 72,036 violations at its first
       iteration and 70,533 at its last, against about 800 on f6t. These
       are the obstructions against fixed wires, which go with the
       obstructions; the routed nets are judged by sign-off's DRC and
       routing checks below
   * - first build of f6u (commit ca54fe6, grown-guide obstructions for
       every leaf), on the clean clone at eight threads
     - trunk pass: no trunk kept its earlier wires; leaf pass: one leaf left
       on Metal4 and Metal5; clock-trunk report 4 findings (3 wires of
       ``clknet_4_0_0_u_pair.shadow[0].shadow_clk``, the corner at
       ``net10269``). ``signoff run signoff/chirp_acq_eco.toml --record``
       (out folder ``build/signoff/chirp_acq_eco_record_v1``) read
       ``SIGNOFF FAIL``, 28 passed, ``routing`` and ``drc`` failed: Metal2
       spacing (M2.b) between ``clknet_4_1_0_u_pair.shadow[0].shadow_clk``
       and ``net12435`` at (956.33, 512.04) and (956.33, 512.40), and a
       Metal3 short between ``clknet_4_0_0_u_pair.shadow[0].shadow_clk`` and
       the keep-out's obstruction at (908.16, 514.13). Both leaves are
       driven from east of the keep-out (x 955.68 um) and clock registers
       south of it (y 514.08 um); their guides cross its corner on Metal2,
       where only Metal4 and Metal5 may run, and under the obstructions the
       router took them round the corner, where it could not make room.
       Every other check passed (setup +0.031 ns, hold +0.047 ns)
   * - leaves across the keep-out under the wire-box obstructions of f6t,
       leaf pass only, four threads, on the first build's trunk-pass
       database
     - four such leaves; three of them stayed on Metal4 and Metal5 over the
       keep-out, with the wires that they had on f6t; the report on that
       pass's database read 7 findings, the same as run f6u below

Run f6u
-------

The clean clone of the previous records (``make final`` of f6 byte for byte,
the ECO stage's databases up to the diode pass those of f6s and f6t) was
brought to commit a4bbc58, and ``make eco`` ran the two tidy passes, the
port pass and the hand-off views (03:53 to 04:21 at eight threads; the trunk
pass's database is that of the first build). ``make signed-views`` and
``make signed-picture`` then wrote the committed views, report and pictures.

From the passes' logs::

    trunks with wires on Metal2 or Metal3: 3 (clknet_3_2_0_clk_regs clknet_3_3_0_clk_regs delaynet_96_clk)
    clknet_3_2_0_clk_regs is routed again with the trunks over its pins: clknet_5_8_0_clk_regs
    delaynet_96_clk is routed again with the trunks over its pins: clknet_1_1_2_u_combine.datapath_clk delaynet_78_clk
    Metal5 obstructions over diodes and their nearest pins: 1
    trunks that keep their old wires (antenna rule, spacing, or unrouted alone): 0 ()
    nets with antenna violations after the trunk pass: 0
    leaves routed again: 37; signal nets cleared in the trunk pass: 58; other nets without wires: 0 ()
    leaves whose guides cross a Metal1 to Metal3 obstruction: 4 (clknet_4_2_0_u_pair.shadow\[1\].shadow_clk clknet_4_3_0_u_pair.shadow\[1\].shadow_clk clknet_4_0_0_u_pair.shadow\[0\].shadow_clk clknet_4_1_0_u_pair.shadow\[0\].shadow_clk)
    obstructions: 17858 over leaf guides and wires, 19 over trunk wires
    after the pass: leaves with wires on Metal4 or Metal5: 3 (clknet_4_1_0_u_pair.shadow\[0\].shadow_clk clknet_4_3_0_u_pair.shadow\[1\].shadow_clk clknet_4_0_0_u_pair.shadow\[0\].shadow_clk)
    after the pass: 1 nets within double spacing of a trunk wire (net10269)
    nets with antenna violations after the leaf pass: 0

Router violations by iteration (the leaf pass's include its obstructions
against other nets' fixed metal, which go with the obstructions):

.. list-table::
   :header-rows: 1

   * - pass
     - violations by iteration
   * - trunk
     - 677, 640, 640, 640
   * - leaf
     - 58,161, 56,779, 56,750, 56,711, 56,711, 56,710, 56,709
   * - port
     - 658, 658, 658, 658

The clock-trunk report (``make clock-trunk``, committed as
``doc/clock_trunk.rpt``) lists 7 findings (f6t: 21)::

    # 953 trunk and 1398 leaf nets, 7 findings
    leaf clknet_4_3_0_u_pair.shadow\[1\].shadow_clk: Metal4 segment (960.860 511.460) (961.060 512.500) is off Metal2/Metal3, 0.840 um long
    leaf clknet_4_0_0_u_pair.shadow\[0\].shadow_clk: Metal5 segment (926.300 551.780) (956.260 551.980) is off Metal2/Metal3, 29.760 um long
    leaf clknet_4_0_0_u_pair.shadow\[0\].shadow_clk: Metal4 segment (926.300 513.560) (926.500 551.980) is off Metal2/Metal3, 38.220 um long
    leaf clknet_4_0_0_u_pair.shadow\[0\].shadow_clk: Metal4 segment (956.060 551.780) (956.260 569.200) is off Metal2/Metal3, 17.220 um long
    leaf clknet_4_1_0_u_pair.shadow\[0\].shadow_clk: Metal4 segment (950.780 506.420) (950.980 549.040) is off Metal2/Metal3, 42.420 um long
    leaf clknet_4_1_0_u_pair.shadow\[0\].shadow_clk: Metal5 segment (950.780 548.840) (957.700 549.040) is off Metal2/Metal3, 6.720 um long
    trunk clknet_5_23_0_u_combine.datapath_clk: Metal5 segment (1465.020 551.680) (1465.420 553.760) is 0.355 from net10269, below 0.420

.. list-table::
   :header-rows: 1

   * - class
     - f6u
     - f6t
   * - trunk wires on Metal2 or Metal3
     - 0
     - 4, on the two trunks that kept the diode pass's wires
   * - trunk wires nearer than 0.42 um to another net
     - 1 (``net10269``)
     - 1 (``net10269``)
   * - leaf wires on Metal4 or Metal5
     - 6, on 3 leaves, each across the keep-out's south-east corner
     - 16, on 13 leaves

The three leaves: their buffers stand east of the keep-out and their
registers south of it, so a route on Metal2 and Metal3 must go round the
keep-out's corner, where the first build showed the router could not make
room for them. The cause lies in the placement of their buffers by the tree
builder, which the ECO stage does not move; a move of those buffers to their
registers' side is not tried here.

The corner at ``net10269``: ``clknet_5_23_0_u_combine.datapath_clk`` steps
between two Metal5 tracks by a 2 um piece across the track (x 1465.02 to
1465.42), and ``net10269`` climbs from Metal5 to Metal4 and back beside it;
its Via4 landing lies 0.355 um from that piece although the obstruction
over the piece, grown by the layer's spacing, asks for 0.42. Three trunks
(``clknet_5_23_0_u_combine.datapath_clk``, ``clknet_5_25_0_clk_regs``,
``clknet_1_0_0_u_pair.context_clk``) and 13 other signal nets have wires
within 3 um of that point.

Sign-off of run f6u, ``signoff run signoff/chirp_acq_eco.toml -j 7 --record``
(out folder ``build/signoff/chirp_acq_eco_record``, 04:26 to 05:04)::

    SIGNOFF PASS chirp_acq_eco: 30 passed; not applicable: lock, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f6u
     - f6t
   * - setup WNS, func, slow
     - +0.031 ns
     - +0.030 ns
   * - recovery WNS, shift, slow
     - +1.312 ns
     - +1.312 ns
   * - hold WNS, fast (func and shift)
     - +0.047 ns
     - +0.047 ns
   * - hold WNS, typical and slow
     - +0.138 ns, +0.137 ns
     - +0.138 ns, +0.137 ns
   * - clock-pin slew at typical
     - 76 ps
     - 76 ps
   * - port registers from the mean (sign-off)
     - 0.167 ns
     - 0.167 ns
   * - DRC, LVS, antennas, routing
     - 0, clean, 0, clean
     - 0, clean, 0, clean
   * - static IR drop
     - 0.131% (1.57 mV)
     - 0.131% (1.57 mV)
   * - power, workload
     - 31.97 mW
     - 31.98 mW
   * - cells added, resized, moved, removed
     - 1, 13, 3, 0
     - 1, 13, 3, 0
   * - nets rerouted
     - 9,219
     - 9,219
   * - wire length
     - 3,338,167 um
     - 3,338,077 um

Own checks of ``make signoff`` on f6u:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - clk skew, limit 0.6 ns
     - 0.571 ns
     - 0.358 ns
     - 0.251 ns
   * - port registers from the mean, limit 0.17 ns
     - 0.148 ns
     - 0.074 ns
     - 0.055 ns
   * - clock tree slew, limit 0.4 ns
     - 0.254 ns
     - 0.181 ns
     - 0.155 ns
   * - macro clock lead, 0.1 to 0.3 ns
     - 0 of 9 outside (0.113 to 0.270 ns)
     -
     -

``make signoff`` on the same clone (04:26 to 05:09, beside the recording
run) ran the project's checks and its own sign-off (out folder
``build/signoff/chirp_acq_eco``), which read ``SIGNOFF PASS chirp_acq_eco:
31 passed`` with ``record`` 18 of 18 within 2% and ``rebuilt`` equal to the
committed views and report. The keep-out power check passed (ring 1.791
times as dense as the rest, 77th percentile), the views check passed at
both corners (largest judged difference 7.7 ps at slow, 2.8 ps at fast), as
did the abstract check, the scan shift of all eight chains, the run-time kit
check, the clock checks above and each check's planted failing input. The
clock-trunk report is the one own check that misses, so ``make signoff``
fails on it, and release 1.0 is not declared.

Uninterrupted ``make signoff`` of f6t's stage
---------------------------------------------

A fresh clone of commit 57544f3 (the stage of run f6t) ran ``make signoff``
from an empty build folder at eight threads, without a stop, in 205 minutes
(01:53 to 05:18), beside the trials and builds above. Its sign-off read
``SIGNOFF PASS chirp_acq_eco: 31 passed``, ``record`` 18 of 18 within 2% and
``rebuilt`` 4 of 4, so its abstract, timing views and clock-trunk report
(21 findings) equal those committed from f6t. Its GDS has f6t's size to the
byte (66,668,354 bytes), and each of its parasitics files is 2 bytes
longer than f6t's, as long as "Saturday" is over "Friday" in their date
lines; their content was not compared, since f6u has replaced f6t's files on
the other clone. Of the
project's checks only the clock-trunk report failed. No uninterrupted run of
this record's stage has been made: f6u resumes f6t's databases at the tidy
passes.

Run f6u again on the other clone
--------------------------------

The fresh clone of the previous section was then brought to commit 6edf657,
and ``make signoff`` resumed its ECO stage at the tidy passes, since their
script had changed (05:29 to 06:35 at eight threads). Its trunk-pass
database, netlist, DEF, abstract and timing views are byte for byte those of f6u on the
first clone, and its GDS is too, apart from the date fields of its library
and structure records; the leaf pass's and the final databases differ in
their bytes, though not in the DEF written from them, and the three
parasitics files differ only in their date lines (4 or 5 bytes). Its sign-off read ``SIGNOFF PASS
chirp_acq_eco: 31 passed``, ``record`` 18 of 18 within 2% and ``rebuilt``
4 of 4 against the committed f6u views and report (7 findings); of the
project's checks only the clock-trunk report failed.
