Test controls in the flow mode
==============================

The first placement of the RTL, with a stand-in for the combining unit, read a worst slack of
-13.65 ns and a total of -94,561 ns. The worst endpoints were the reset pins of the sequencer's flops,
with a required time near 8,660 ns::

    u_seq.block_number[3][11]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1) 8660.21 8671.96  -11.74 (VIOLATED)

In the flow mode ``scan_en`` and ``test_mode`` are left free, and they had input delays on both clocks.
The ``pclk`` delay of ``test_mode`` reached the ``clk`` flops through the reset bypass, and the timer
aligned the 20 ns and 8.6956 ns edges 8,660 ns into their common period.

Both controls change only while the clocks are stopped or shifting. In the flow mode they now have one
input delay on ``clk`` and a bound of one ``clk`` period without hold check, like the resets. The
signed-off modes hold them by case analysis and need neither.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - total negative slack
     - worst reset recovery slack
   * - before
     - -13.65 ns
     - -94,561 ns
     - -11.74 ns
   * - after
     - -12.87 ns
     - -3,982 ns
     - +3.87 ns

The remaining worst slack lay in ``u_pair`` and is taken up in the placed timing record.
