Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through, with its severity, the fix now in the specification, and the
test or run that covers it. A second review of the plan added cases S1 to S4.
Run names are those of the top-level testbench (``+test=NAME``) and of the
flow stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At SF9 a device with Doppler -3 and timing 10 gives u = 499 and
       d = 7. Halving modulo N gave Doppler 253 and timing 246, outside a
       16-bin window, so the preamble was lost.
     - high
     - Both roots of the halving are formed in half bins and the one whose
       Doppler lies in the window is kept. The window is limited to
       ``min(W, N/4 - 1)`` and distances are taken modulo N.
     - ``wrap`` (both Doppler signs, timings on both sides of N/2, largest
       window, a pair at the wrap), ``detect_sf7`` to ``detect_sf9``
   * - R2
     - Up peaks 100 and 140 both pair with the persistent down peak 60. The
       timings are 20 bins apart, but only the best pair of each down peak
       was kept, so the second device was lost.
     - high
     - Each list row keeps a K-bit mask of its in-window partners.
       Detections are extracted strongest first and only the timing guard
       removes one.
     - ``collide`` (shared down bin, shared up bin, cross pair)
   * - R3
     - With ``rpt_ready`` low the queue held 11 of 16 entries, a down-chirp
       pass started, and its 8 detections overflowed the queue.
     - high
     - A down-chirp magnitude pass starts only with at least K free entries
       and nothing waiting, and extraction pauses while the queue is full.
     - ``backpressure``
   * - R4
     - A single orientation rule for each half turned ``u_acc2`` and
       ``u_acc3`` toward the middle strip, so their read data either routed
       around a 784 um macro or crowded the strip.
     - high
     - An orientation table for each macro (``u_acc2`` MX, ``u_acc3`` R0),
       and the evaluators, list registers and queue placed west of the
       column.
     - floorplan check in CI, placed density of the strip and the
       accumulator read paths at the slow corner
   * - R5
     - A 512x64 read takes 7.23 ns with the derate. A macro clocked 0.6 ns
       after its capture flops, which the skew limit allowed, fails setup,
       and a late macro needs about 1.5 ns of hold delay on each input.
     - high
     - Each macro's clock pin arrives 0.1 to 0.3 ns ahead of its own capture
       and drive flops, taken from the same last trunk buffer.
     - worst macro read paths after placement and after the clock tree
   * - R6
     - A tree built to 0.4 ns of slew at the slow corner reads about
       0.26 ns at the typical corner, over the 150 ps limit on register
       clock pins.
     - medium
     - Sink pins are built to 0.2 ns at the slow corner and other tree pins
       to 0.4 ns. Port registers are clocked within 0.17 ns of the mean.
     - clock-tree slew script at every corner and mode, the clocks check
   * - R7
     - A 2,060 by 1,370 um core with 20 um margins gave a die of 1.489 to 1.
     - medium
     - The die is sized at exactly 1.5 to 1 and the margins follow from it.
     - floorplan check in CI
   * - R8
     - ``presetn`` 10 ns after the request rose changed the holding
       register before the clk side captured it, so the clk domain got a
       mixed set or went metastable. Both a reset of the holding register
       and a load of the reset set while ``presetn`` holds the handshake
       idle do this.
     - medium
     - Only request and acknowledge flops are reset. The holding register
       has no reset, is loaded only while the handshake is idle, and its
       clock gate stays closed while ``presetn`` is asserted.
     - ``reset_apb`` (reset in each cycle of a settings transfer), the
       crossing proof
   * - R9
     - A setup phase in the first cycle after ``presetn`` fell inside the
       synchronizer's reset, so the slave saw only the access phase and
       never raised ``apb_pready``.
     - medium
     - An access phase with no transfer pending starts the transfer and
       completes it one cycle later.
     - ``apb`` (access in the first cycle after the reset)
   * - R10
     - After reset, gate simulation read a previous down list that nothing
       had written, and accumulators added the first symbol to stale sums.
     - medium
     - List counts and symbol counts are held in flops cleared by
       ``rst_n``.
     - ``reset_clk``, gate simulation from random starts
   * - R11
     - The power grid was built before scan replacement, which fails on
       this kit once the grid exists.
     - medium
     - Scan flops are swapped after the floorplan and before the grid, and
       chains are stitched by location after global placement.
     - the flow's scan stage, the scan shift simulation
   * - S1
     - Three transmitters with up peaks 0, 50 and 130 and down peaks 0, 482
       and 442 give nine in-window pairs, all apart in timing. Stopping
       after K = 8 detections lost the third device's own pair.
     - high
     - Extraction runs until no pair remains and pauses while the queue is
       full. The latency limit applies to the first K reports of a
       spectrum.
     - ``collide`` (three-transmitter case)
   * - S2
     - ``rst_n`` after 200 samples of a block left the input to take the
       remaining 312 samples as a block, or to split every later block.
     - high
     - A block is complete only with exactly N samples up to its
       ``smp_last``, and any other block is discarded.
     - ``reset_clk`` (the rest of the interrupted block is sent)
   * - S3
     - After ``rst_n`` alone the clk domain ran with default settings while
       the registers read the programmed ones, and a second write during a
       settings transfer was lost.
     - high
     - The pclk registers are the master copy. The whole set is sent after
       every write and whenever the clk domain holds none, and
       ``smp_ready`` stays low until it arrives.
     - ``reset_clk``, ``apb``
   * - S4
     - Thresholding arriving bins against the previous spectrum's floor
       rejected true peaks after the sums restarted, and admitted noise one
       symbol later.
     - medium
     - Bins are inserted without a threshold, and the final K entries are
       tested against the floor of the same spectrum.
     - ``threshold``
