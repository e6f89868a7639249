Placed timing
=============

Placed timing is read at the slow corner with the aging derate, the setup uncertainty, the scan flops
and the clock gates in, on estimated parasitics and ideal clocks (``make timing``). The first complete
RTL, at ``CANDIDATES`` 8, held 51,004 cells without buffers and missed the period by far more than the
placement target of -0.43 ns (5% of the period). Nearly all of it lay in one loop of the pairing unit::

    u_pair.head_score[1][3]$_DFF_P_/Q (sg13g2_sdfrbpq_1) u_pair.head_score[0][9]$_DFF_P_/D (sg13g2_sdfrbpq_1)  -15.73

A trial of ``repair_timing -setup`` after placement on that database took 450 s, spent its passes on
this loop and brought it to -5.31 ns, while the worst paths of the other units stayed within 0.1 ns
of where they were. Setup repair therefore stays after the clock tree, in the flow's repair stage,
and the placement stage reports the netlist as it is.

At ``CANDIDATES`` 4 the netlist held 36,951 cells without buffers (p4), and with the later changes to
the input, transform and pairing units 39,711 (p5). The worst path into each unit in p5:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - slack
   * - ``acq_pair``
     - ``rpt_ready``
     - ``u_pair.rpt_score[8]``
     - -4.21 ns
   * - ``acq_pair``, clock gate
     - ``u_peak.previous_value[1]``
     - ``u_pair.shadow[0].u_shadow_gate`` enable
     - -0.98 ns
   * - ``acq_input``
     - ``u_input.dechirp_sf[1]``
     - ``u_input.u_chirp_table.even_sine[3]``
     - -0.96 ns
   * - ``acq_seq``
     - ``u_input.block_channel[2]``
     - ``u_seq.block_number[1][15]``
     - -0.58 ns
   * - ``acq_fft``
     - ``u_fft.step3_twiddle_real[15]``
     - ``u_fft.product_rr_high[22]``
     - -0.49 ns
   * - ``acq_combine``
     - ``u_fft.bin_re[2]``
     - ``u_combine.square_real_high[22]``
     - -0.20 ns
   * - ``acq_peak``
     - ``u_peak.previous_value[1]``
     - ``u_peak.row[0].u_row_gate`` enable
     - -0.03 ns
   * - ``acq_regs``
     - ``apb_paddr[2]``
     - ``u_regs.apb_prdata[24]``
     - +5.33 ns

The pairing unit's paths are RTL structure. In p4 its extraction loop (mask update, row scores,
maximum over the rows and the guard comparison in one cycle) was 5.68 ns short, from
``u_pair.head_score[1][0]`` to ``u_pair.head_score[1][5]``. In p5 the worst path starts at
``rpt_ready``, which has only 4.9 ns of the period after its 3.5 ns budget and the uncertainty, and
reaches the report registers through the queue's selection logic. A port input must be captured, or
used by no more than a few gates, for this budget. The chirp table lookup in ``acq_input`` and the
block counter selection in ``acq_seq`` are one-cycle table and multiplexer paths that the RTL can
register. The remaining paths are within reach of sizing after the clock tree.

Every macro read path meets the period at placement with ideal clocks. The accumulator reads leave
0.79 to 0.87 ns, close to the 0.9 ns that the specification expects::

   7.292    7.292 ^ u_combine.u_acc1.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.006    7.298 ^ u_combine.captured1[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)

.. list-table::
   :header-rows: 1

   * - macro
     - read slack, p5
   * - ``u_acc0`` to ``u_acc3``
     - 0.787 to 0.865 ns
   * - ``u_raw0``, ``u_raw1``
     - 0.859, 0.899 ns
   * - ``u_bank0``, ``u_bank1``
     - 2.102, 1.653 ns
   * - ``u_cand``
     - 1.752 ns

Hold reads -0.67 ns at the fast corner, mostly at macro data inputs, and is repaired after the tree. Slew,
capacitance and fanout have no violation after ``repair_design`` with margins of 20%.

.. list-table::
   :header-rows: 1

   * - run
     - cells without buffers
     - worst slack
     - total negative slack
   * - p1, ``CANDIDATES`` 8
     - 51,004
     - -15.73 ns
     - -3,960 ns
   * - p1 with setup repair, trial
     - 51,004
     - -5.31 ns
     - not kept
   * - p4, ``CANDIDATES`` 4
     - 36,951
     - -5.68 ns
     - -728 ns
   * - p5, later RTL
     - 39,711
     - -4.21 ns
     - -494 ns

Setup after the tree, on extracted parasitics and at the fast corner for hold, was not checked here.
