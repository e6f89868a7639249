ECO stage on run f6 in five passes: run f6s
===========================================

The trunk-first stage of the previous record (trunk pass clean, the later
passes not) was finished in this record. Run f6s is f6's flow (commit
05cc914, rebuilt byte for byte from a clean clone) and the ECO stage of
this commit on its routed database, built by ``make signoff``. The
trials below ran on the trunk database of the second full run of the
previous record, from the scripts of the commits that they name.

The passes
----------

Each pass runs in an OpenROAD session of its own and saves its database,
and make starts from the pass whose script changed.

.. list-table::
   :header-rows: 1

   * - pass
     - script
     - what it routes
   * - trunks
     - ``flow/eco.tcl``
     - the clock changes (leaf feeds, macro feeds, slew buffer), then the
       953 trunks alone with Metal4 as the lowest routing layer, after the
       signal nets within 0.6 um of trunk pins lose their wires
   * - signal
     - ``flow/eco_route.tcl``
     - those signal nets, and the altered leaves and the leaves with wires
       on Metal4 or Metal5, whose guides move to Metal2 and Metal3; every
       other net keeps its guides, the trunks' are held
   * - antenna
     - ``flow/eco_route.tcl``
     - antenna diodes; the trunks that get one, alone with Metal4 lowest,
       after the signal wires within 0.6 um of their diode pins are cleared;
       then the saved layout is extracted
   * - diode
     - ``flow/eco_route.tcl``, ``flow/eco_trim.tcl``
     - on that extraction: setup sizing with a margin of 0.03 ns at slow,
       and the trim of macro clock feeds against the skew; then the nets
       that got a diode, the nets of the changed cells (the trimmed
       buffers' trunks among them) and the cleared neighbours
   * - port
     - ``flow/eco_port.tcl``
     - the trunks from the ``clk`` and ``pclk`` ports, alone with Metal4
       lowest

What each trial found
---------------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - leaves routed with the signal nets, every other net keeping its
       guides (commit 31ef463)
     - signal pass 24,000 violations at its first iteration down to the
       trunks' 661 read-back markers by the fifth; no leaf unrouted; trunk
       report 54 findings (37 leaf wires on Metal4, 17 trunk spacing
       findings, no trunk wire off Metal4 and Metal5)
   * - signal nets within double spacing of trunk corners routed again
       beside ring blockages from single to double spacing
     - the router counts a trunk's double spacing against blockages too:
       1,004 spacing markers and 46 shorts after five iterations; dropped
   * - leaves with Metal4 wires routed again under Metal4 and Metal5
       blockages over their guides
     - stopped at the first iteration with DRT-1231 (no access point) on
       two clock buffers' outputs, with or without the cells left open;
       dropped
   * - antenna pass routing the diode trunks with the other nets
     - ten trunk wires on Metal2 and Metal3 on the two trunks that got
       diodes; sign-off of that layout (trial of commit 31ef463) failed:
       ``pclk`` open (the signal pass had dropped the Metal4 run from its
       pin), Metal4 minimum area at the ``pclk`` via, and setup -0.009 ns at
       slow on one combiner path through fourteen wire buffers
   * - diode trunks alone, after clearing their diode pins
     - the first try left two Metal2 shorts between a diode's via stack and
       a held signal wire; with the pins cleared, the pass ended at the
       trunks' read-back markers
   * - extraction and routing in one session
     - the router stopped with DRT-1010 (non-orthogonal wires on Metal2 of
       macro-pin nets) after the session's own extraction; the antenna
       pass now extracts after saving
   * - setup sizing on the extraction
     - one cell, ``wire7977`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4``:
       in-session setup at slow -0.131 to +0.071 ns
   * - port trunks last
     - ``pclk`` and ``clk`` routed alone with their pin runs on Metal4
   * - sign-off preview of the four-pass stage (commit 7bf9fd4 scripts)
     - every sign-off check but the rebuilt views passed; own checks:
       macro lead 0 of 9 outside, port registers 0.151 ns, clock slew
       0.254 ns, clk skew 0.608 ns at slow (limit 0.6), earliest at
       ``u_fft.u_bank0``'s clock pin
   * - trim of macro feeds on the extraction
     - ``clkbuf_macro_u_fft.u_bank0.u_macro`` and
       ``clkbuf_macro_u_input.u_raw0.u_macro`` from ``sg13g2_buf_8`` to
       ``sg13g2_buf_4``: in-session skew 0.607 to 0.570 ns, leads 0.141 and
       0.167 ns
   * - trimmed buffers' trunks routed alone in the port pass (commit
       bf14af3)
     - one of them, ``clknet_3_3_0_clk_regs``, reached an antenna ratio of
       417 on Metal4 (limit 200); with a diode added in the same session,
       its branch was left unrouted after three iterations, and the pass
       stopped on its routing check. The trimmed buffers' trunks are now
       routed with the other nets in the diode pass.

Run f6s
-------

A clone of the repository at commit 9173e75 ran ``make final`` (15:09 to
16:25 at eight threads); its routed and final databases, netlist and DEF
were byte for byte those of the earlier build of f6. ``make signoff`` then
ran the stage, resumed after each later commit from the pass whose script
had changed, and last from the diode pass at commit bcf59fb. That commit
changed one comment and one log message of ``flow/eco_route.tcl`` besides the
trim and port scripts; the stamp of that script was set by hand to its new
content, so the signal and antenna passes of commit b603ea6 stand (their
commands are the same). The trunk and signal databases were byte for byte
those of the trials above.

Router violations by iteration, from the passes' logs (the trunks' 661
read-back markers are in every count after the trunk pass):

.. list-table::
   :header-rows: 1

   * - pass
     - violations by iteration
   * - signal
     - 19,388, 4,761, 3,935, 735, 679, 661, 661, 661, 661
   * - antenna (2 trunks with 26 diodes in all; 9 signal nets cleared)
     - 667, 660, 660, 660
   * - diode (3 cells changed; a second antenna round added 2 diodes)
     - 986, 718, 717, 655, 654, 654; second call 1,330, 1,307, 1,307, 1,307, 1,307, 1,307
   * - port (``clk``, ``pclk``)
     - 659, 659, 659, 659

The diode pass's changes, on the antenna pass's extraction at the slow
corner:

.. list-table::
   :header-rows: 1

   * - cell
     - change
     - effect read in the pass
   * - ``wire7977``
     - ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (setup sizing)
     - setup WNS -0.131 to +0.071 ns
   * - ``clkbuf_macro_u_fft.u_bank0.u_macro``
     - ``sg13g2_buf_8`` to ``sg13g2_buf_4`` (trim)
     - skew 0.607 to 0.582 ns, lead 0.178 to 0.141 ns
   * - ``clkbuf_macro_u_input.u_raw0.u_macro``
     - ``sg13g2_buf_8`` to ``sg13g2_buf_4`` (trim)
     - skew 0.582 to 0.570 ns, lead 0.199 to 0.167 ns

Own checks on f6s (``make signoff``, logs in ``build/flow/eco/logs``):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - clk skew, limit 0.6 ns
     - 0.570 ns
     - 0.356 ns
     - 0.251 ns
   * - port registers from the mean, limit 0.17 ns
     - 0.151 ns
     - 0.076 ns
     - 0.056 ns
   * - clock tree slew, limit 0.4 ns
     - 0.254 ns
     - 0.183 ns
     - 0.156 ns
   * - macro clock lead, 0.1 to 0.3 ns
     - 0 of 9 outside
     -
     -

The clock-trunk report (``make clock-trunk``) lists 70 findings on 953
trunk and 1,398 leaf nets: 15 trunk wires on Metal2 and Metal3 on the three
trunks that the diode pass routed among the other nets (``delaynet_96_clk``
11, which got its second diode there; ``clknet_3_3_0_clk_regs`` 3 and
``clknet_3_2_0_clk_regs`` 1, the inputs of the trimmed buffers), 17 places
0.355 to 0.416 um from a trunk wire's corner to another net's metal (double
spacing 0.42 um), and 38 leaf wires on Metal4 and Metal5. Excerpt::

    # 953 trunk and 1398 leaf nets, 70 findings
    trunk delaynet_96_clk: Metal3 segment (1604.060 784.460) (1607.620 784.660) is off Metal4/Metal5, 3.360 um long
    trunk clknet_5_22_0_u_combine.datapath_clk: Metal5 segment (1401.180 278.260) (1401.580 280.760) is 0.355 from net10269, below 0.420
    leaf clknet_4_0_0_u_pair.shadow\[0\].shadow_clk: Metal5 segment (924.860 569.000) (956.260 569.200) is off Metal2/Metal3, 31.200 um long

Sign-off of run f6s, ``signoff run signoff/chirp_acq_eco.toml --record``
with the views of ``make signed-views`` (out folder
``build/signoff/chirp_acq_eco_record``)::

    SIGNOFF PASS chirp_acq_eco: 30 passed; not applicable: lock, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f6s
     - f6e
   * - setup WNS, func, slow
     - +0.028 ns
     - +0.012 ns
   * - setup WNS, shift, slow
     - +1.312 ns
     - +1.316 ns
   * - hold WNS, fast (func and shift)
     - +0.047 ns
     - +0.023 ns
   * - hold WNS, typical and slow
     - +0.138 ns, +0.137 ns
     - +0.065 ns, +0.134 ns
   * - clock-pin slew at typical
     - 76 ps
     - 78 ps
   * - port registers from the mean (sign-off)
     - 0.170 ns
     - 0.181 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.131% (1.57 mV)
     - 0.132% (1.58 mV)
   * - power, workload
     - 31.98 mW
     - 31.99 mW
   * - cells added, resized, moved, removed
     - 1, 13, 3, 0 (28 antenna diodes not counted)
     - 1, 8, 0, 0
   * - nets rerouted
     - 9,210
     - 687
   * - wire length
     - 3,338,020 um
     - 3,336,262 um

``make signoff`` on the same clone then ran every own check and its own
sign-off (out folder ``build/signoff/chirp_acq_eco``), which read
``SIGNOFF PASS chirp_acq_eco: 31 passed`` with ``record`` within 2% of the
recorded figures, and the keep-out power check passed (ring 1.791 times as
dense as the rest). The views check passed at both corners (largest judged difference 7.7 ps),
as did the abstract check, the scan shift of all eight chains, the run-time
kit check and the clock checks above. The clock-trunk report is the one own
check that misses, so ``make signoff`` fails on it, and release 1.0 is not
declared.
