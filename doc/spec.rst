Chirp acquisition engine specification
======================================

The chirp acquisition engine finds chirp-spread (LoRa-type) preambles in the
eight 500 kHz uplink channels of a LEO satellite IoT gateway. The channelizer
delivers each channel's samples as symbol-length blocks. Every complete block
is dechirped twice, once for up-chirps and once for down-chirps. Each copy is
transformed, squared and added into that channel's noncoherent sums. A peak
of the down-chirp sums that persists from one block to the next is paired with
each peak of the up-chirp sums of the same block, and every pair whose Doppler
lies in the programmed window becomes a report with channel, timing, Doppler,
score and block number.

The design is one flat level, ``chirp_acq``, in IHP SG13G2. It holds about
31,000 standard cells and nine SRAM macros and runs at 115 MHz at the slow
corner (1.08 V, 125 C) with the aging derate applied. Ports and registers are
given in the interface specification (``doc/interface.rst``).

Main parameters
---------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``N``
     - 2^SF, 128 to 512
     - points of a spectrum, samples of a block
   * - ``SF``
     - 7, 8 or 9
     - spreading factor, register ``SPREAD``
   * - ``K``
     - 4 (parameter ``CANDIDATES``, 4 to 16)
     - candidates kept per spectrum, pair evaluators
   * - ``M``
     - 2 to 8
     - symbols combined in a sum, register ``SYMBOLS``
   * - ``W``
     - 0 to 127 bins
     - Doppler window half-width, register ``WINDOW``
   * - ``G``
     - 0 to 255 bins
     - timing guard, register ``GUARD``
   * - ``T``
     - 0 to 255, in sixteenths
     - threshold factor over the mean bin, register ``THRESHOLD``
   * - ``P``
     - 0 to 63
     - power scale shift, register ``POWER_SHIFT``

Numbers are two's complement where signed. ``a >> b`` is an arithmetic shift
to the right, which rounds toward minus infinity. ``R(x)`` rounds half away
from zero. ``mod`` gives a result in ``[0, modulus)``.

Data path
---------

Blocks
~~~~~~

A block is the run of accepted samples from the first sample after the
previous ``smp_last`` (or after reset) up to and including the next sample
with ``smp_last`` set. The spreading factor of a block is the one in force at
its first sample. A block is complete, and is processed, when it holds exactly
``N`` samples, all of one channel, the engine is enabled and the channel's
mask bit is set at its last sample. Every other block is discarded: its
samples are accepted and dropped, and its raw buffer is reused. A block that
reaches ``N`` samples without ``smp_last`` is discarded once its ``smp_last``
arrives.

Sample ``n`` (0 to N-1) of a block is stored as ``{8'b0, I[11:0], Q[11:0]}``
at address ``n`` of one of the two raw buffers (``u_raw0``, ``u_raw1``).
Complete blocks are processed in the order in which they completed.

Dechirp
~~~~~~~

The reference chirp of sample ``n`` has the phase index

``p(n) = (n * n * 2^(9 - SF)) mod 1024``

in units of 1/1024 of a cycle, which is exact for every allowed ``SF``. The
chirp table gives ``C(p) = R(32767 cos(2 pi p / 1024))`` and
``S(p) = R(32767 sin(2 pi p / 1024))``. With ``x = (xr, xi)`` the sample, the
up-dechirped copy (used by the up-chirp spectrum) is

``yr = xr*C + xi*S`` and ``yi = xi*C - xr*S``

and the down-dechirped copy (used by the down-chirp spectrum) is

``yr = xr*C - xi*S`` and ``yi = xi*C + xr*S``.

Each result is reduced to 16 bits as ``(y + 4096) >> 13``. The largest
magnitude is 11,585, so no saturation is needed. Output ``n`` is written to
transform point ``bitrev_SF(n)``, the bit reversal of ``n`` over ``SF`` bits.

Transform
~~~~~~~~~

The transform is an in-place radix-2 decimation-in-time FFT over ``SF``
stages with block floating point. Point ``a`` lies in bank
``parity(a)`` (``u_bank0`` for even parity) at word address ``a >> 1``, and
its word is ``{re[15:0], im[15:0]}``. The two points of a butterfly differ in
one address bit, so they always lie in different banks.

Stage ``s`` (0 to SF-1) has ``half = 2^s`` and runs butterflies
``b = 0 .. N/2-1`` in that order. With ``j = b mod half`` and
``g = b >> s``, its points are ``top = g * 2 * half + j`` and
``bottom = top + half``, and its twiddle index is ``k = j * 2^(8-s)`` into a
512-point table with ``wr = R(32767 cos(2 pi k / 512))`` and
``wi = R(-32767 sin(2 pi k / 512))``. With ``a`` the top point, ``b`` the
bottom point and ``sh`` the stage shift:

``pr = br*wr - bi*wi`` and ``pi = br*wi + bi*wr``

``top = ((a << 15) + p + 2^(14+sh)) >> (15+sh)`` and
``bottom = ((a << 15) - p + 2^(14+sh)) >> (15+sh)``, for the real and the
imaginary part alike.

The stage shift follows from the largest component at the stage's input. A
component ``v`` has the size ``m(v) = v`` for ``v >= 0`` and ``-v-1`` for
``v < 0``. With ``Mx`` the largest size over all real and imaginary parts of
the stage's input (the dechirp output for stage 0, the previous stage's
output otherwise), ``sh`` is 2 when ``Mx >= 16384``, 1 when ``Mx >= 8192``
and 0 otherwise. Every butterfly output is then below 19,777 in size, so none
saturates. The block exponent ``E`` is the sum of the stage shifts. Every
write of a stage completes before the next stage reads, which costs a drain
of at most 8 cycles per stage. The output is in natural order.

Magnitude and combining
~~~~~~~~~~~~~~~~~~~~~~~

For bin ``k`` with transform output ``X = (Xr, Xi)``:

``q = min(65535, ((Xr*Xr + Xi*Xi) << 2E) >> P)``

Each channel has two sums of ``N`` 16-bit bins, one for each direction,
held in the accumulator macros. Accumulator ``u_acc``\ *m* holds channels
2m and 2m+1, at word address ``{channel[0], direction, k[8:2]}`` with bin
``k[1:0]`` in bits ``16*k[1:0] +: 16`` (direction 1 is down). The new sum is

``s = q`` for the first symbol of a sum, else ``s = min(65535, old + q)``.

Each channel counts the blocks in its current sums (``c``, 0 to 8, cleared by
``rst_n``). A block is the first symbol of a sum when ``c = 0``, when
``c >= M``, or when the block's ``SF`` differs from that of the channel's
sums. ``c`` then becomes 1, else ``c + 1``. Both directions of one block use
the same decision. A block whose ``SF`` differs also clears the channel's
previous down-chirp list.

The noise floor of a spectrum is ``F = sum of s over all N bins``, a 25-bit
value.

Peak search
~~~~~~~~~~~

Bin ``k`` is a candidate when ``s[k] > s[(k-1) mod N]`` and
``s[k] >= s[(k+1) mod N]``. Candidates are inserted in the order
``k = 1, 2, .., N-1, 0`` into a list of the ``K`` highest scores, kept in
descending order of score. A candidate of equal score goes below the entries
already present. After the last insertion an entry passes the threshold when

``s * 2^(SF+4) > T * F``

which is ``s > (T/16) * F/N``. The entries that pass form a prefix of the
list. That prefix, with its count (0 to K), is the spectrum's final list.

The final list of an up-chirp spectrum becomes the channel's up list. The
final list of a down-chirp spectrum is paired and then becomes the channel's
previous down list. Both lists are stored in ``u_cand`` at address
``{channel, list, index[3:0]}`` (list 0 up, list 1 previous down) as
``{7'b0, bin[8:0], score[15:0]}``. Their counts are held in flops cleared by
``rst_n``, so no entry beyond a count is ever read.

Pairing
~~~~~~~

A down-chirp entry ``d`` is persistent when an entry ``d'`` of the channel's
previous down list (as it was before this spectrum) lies within one bin of
it, that is ``min((d - d') mod N, (d' - d) mod N) <= 1``.

Each up entry ``u`` (index ``i``) and each persistent down entry ``d`` (index
``j``) form a pair. Doppler ``D`` and timing ``Tm`` are in half bins. With
``F1 = (u + d) mod N`` and ``T1 = (u - d) mod N``, the two roots are
``(F1, T1)`` and ``(F1 + N, T1 + N)`` when ``(F1 + T1) mod 2N`` equals
``2u mod 2N``, and ``(F1, T1 + N)`` and ``(F1 + N, T1)`` otherwise. A root's
signed Doppler is ``D = F`` for ``F < N`` and ``F - 2N`` otherwise. The root
is in the window when ``|D| <= 2 * min(W, N/4 - 1)``. At most one root can
be, because the roots lie ``N`` half bins apart. A pair with a root in the
window is a detection with that root's ``D`` and ``Tm``, and with the score
``su + sd`` (17 bits).

Extraction
~~~~~~~~~~

Detections are ordered by score, highest first, then by ``j`` and then by
``i``, both ascending. The first remaining detection is reported. Every
remaining detection whose timing lies within ``2G`` half bins of it, taken
modulo ``2N`` (distance ``min(|Ta - Tb|, 2N - |Ta - Tb|)``), is then removed,
the reported one included. This repeats until none remains. A spectrum can
give up to ``K * K`` reports, all of them delivered in this order.

A report carries the channel, ``Tm`` (10 bits, unsigned), ``D`` (10 bits,
signed), the score, and the block number of the channel. The block number
counts the channel's earlier complete blocks since ``rst_n``, modulo 65,536.

Processing order and cycle budget
---------------------------------

The sequencer takes the oldest complete raw buffer and runs two spectra on
it, up-chirp first, then down-chirp. The raw buffer is free again once the
down-chirp dechirp pass has read it. ``WINDOW``, ``GUARD``, ``THRESHOLD``,
``POWER_SHIFT`` and ``SYMBOLS`` are taken at the start of the block's
up-chirp spectrum and hold for both spectra.

.. list-table:: Cycles of one spectrum
   :header-rows: 1

   * - pass
     - SF9
     - SF7
   * - dechirp, raw buffer to banks
     - 512
     - 128
   * - transform, N/2 butterflies and a drain of at most 8 per stage
     - 2,376
     - 504
   * - magnitude, combining and peak search, one bin per cycle
     - 528
     - 144
   * - sequencer hand-over, list load and store
     - 30
     - 30
   * - total
     - 3,446
     - 806

The requirement is 3,600 cycles. Eight channels at SF9 need 16 spectra in
each 1.024 ms symbol, which is 117,760 cycles, so the load is
16 x 3,446 / 117,760 = 46.8%.

At the start of a down-chirp spectrum the channel's up list and previous down
list are loaded from ``u_cand`` into flops. Each of the ``K`` pair evaluators
holds one up entry and, for every candidate bin ``d`` that reaches the top-K
insert, forms both roots and tests the window. The candidate enters the list
with a K-bit mask of the evaluators whose pair is in the window, the ``K``
timings, and its persistence flag. After the last insertion and the threshold
test, extraction takes one detection per cycle. The strongest remaining pair
of a list row is its first mask bit, because the up list is in score order.

The magnitude pass of a down-chirp spectrum starts only when the report
queue (16 entries) has at least ``K`` free entries and no detection of an
earlier spectrum is waiting. Extraction pauses while the queue is full. A
stalled report stream therefore holds the engine, which in turn holds
``smp_ready`` low, and no report is dropped.

The latency of a report is counted from the cycle in which the last bin of
the completing down-chirp sum reaches the peak search, to the cycle in which
the report is transferred at the port. With ``rpt_ready`` high it is at most
19 cycles for the first ``K`` reports of a spectrum, which the requirement
sets at ``K = 8``. Later reports of the same spectrum follow at one per
cycle.

``K`` was set at the trial synthesis to the value whose cell count lies
nearest the planned 31,000 cells. The counts are recorded with the runs
(Trial synthesis and the choice of K).

The planned size of the block is that of the frozen netlist at ``K = 4``,
39,977 logic cells (49,748 with the synthesis buffers, runs f2 and f3c). No
allowed ``K`` comes nearer the requirement's 31,000. The locked limits plan
62,000 cells, from which the sign-off size check allows 93,000, and the
netlist passes it (run f3c).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - clk
     - ``clk``
     - 8.6956 ns (115 MHz)
     - 40 ns
     - 0.26 ns
     - 0.05 ns
   * - pclk
     - ``pclk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The clocks are asynchronous to each other. The modes are ``func``, with
``scan_en`` and ``test_mode`` at 0, and ``shift``, with both at 1 and both
clocks at 25 MHz.

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer
of its own domain (``acq_reset_sync``). In ``test_mode`` the synchronizers
are bypassed, so the tester drives the flops' reset pins directly. A reset of
one domain leaves the other domain running.

Two crossings join the domains, and both use a four-phase request and
acknowledge handshake with two-stage synchronizers (``acq_sync``). Only the
request and acknowledge flops are reset. The holding registers have no
reset, and a holding register is loaded only while its handshake is idle.
The settings holding register is also held while ``presetn`` is asserted,
because the reset makes its handshake idle at once while a request that has
reached the clk domain's synchronizer can still be captured. A transfer
therefore lands whole or not at all, with a reset of either domain or
without one, at the clock frequencies and minimum reset lengths given here.

- The configuration crossing carries every setting from the pclk registers,
  which are the master copy, to the clk domain. A transfer starts whenever
  the handshake is idle and a setting was written since the last transfer
  started, or the clk domain reports that it holds no configuration. After
  ``rst_n`` the clk domain holds none, so the registers are sent again and
  ``smp_ready`` stays low until they arrive. ``presetn`` sets every register
  to its reset value and sends that set.
- The statistics crossing carries a snapshot of the clk domain's counters to
  the pclk domain when software requests one.

Each domain's minimum reset length is four cycles of its own clock
(35 ns for ``rst_n``, 80 ns for ``presetn``). That covers the two
synchronizer stages and the output flops of every port, and the capture of a
settings request that ``presetn`` meets in the clk domain's synchronizer,
which ends within three clk cycles.

Design hierarchy
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - 1 input and dechirp
     - ``acq_input``
     - clk
     - sample port, raw buffers ``u_raw0`` and ``u_raw1``, chirp table,
       12x16 complex multiplier
   * - 2 transform
     - ``acq_fft``
     - clk
     - banks ``u_bank0`` and ``u_bank1``, butterfly, twiddle table, stage
       shift
   * - 3 magnitude and combining
     - ``acq_combine``
     - clk
     - squared magnitude, exponent alignment, accumulators ``u_acc0`` to
       ``u_acc3``, noise floor
   * - 4 peak search
     - ``acq_peak``
     - clk
     - local maximum, top-K insert, threshold, candidate memory ``u_cand``
   * - 5 pairing and arbitration
     - ``acq_pair``
     - clk
     - K pair evaluators, persistence, extraction, report queue and port
   * - 6 registers and sequencer
     - ``acq_regs``, ``acq_seq``
     - pclk, clk
     - APB register file, both crossings, block scheduler, statistics

SRAMs, clock gates and synchronizers sit behind the wrappers
``acq_sram_1p_512x32``, ``acq_sram_2p_256x32``, ``acq_sram_1p_512x64``,
``acq_sram_1p_256x32``, ``acq_clock_gate`` (``sg13g2_slgcp_1``, test enable
on ``scan_en``), ``acq_sync`` and ``acq_reset_sync``. Every unit gates the
clock of its datapath registers. Every macro output is captured by a flop
with no logic in between, and every macro input is driven from a flop
through at most one multiplexer. ``A_DLY`` is tied to 1, the BIST pins are
tied off, and the memory enables are held low while ``scan_en`` is 1.

Unit interfaces
~~~~~~~~~~~~~~~

All signals below are in the clk domain and driven from flops. A pass is one
spectrum. The sequencer holds the pass settings (``pass_sf`` as a 2-bit code,
0 for SF7 to 2 for SF9, ``pass_down``, ``pass_channel``, ``pass_first`` and
the register values) stable from ``pass_start`` until the pass ends.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``config_valid``, ``config_enable``, ``config_channel_mask[7:0]``, ``config_sf[1:0]``
     - registers, input
     - clk-domain copy of the settings; ``config_valid`` is 0 from ``rst_n``
       until the first set arrives
   * - ``config_window``, ``config_guard``, ``config_threshold``, ``config_power_shift``, ``config_symbols``
     - registers, sequencer
     - the other settings, latched by the sequencer at the start of a block
   * - ``block_ready``, ``block_channel``, ``block_sf``
     - input, sequencer
     - the oldest complete block waits in a raw buffer
   * - ``block_take``
     - sequencer, input
     - one-cycle pulse, the waiting block is being processed
   * - ``block_release``
     - sequencer, input
     - one-cycle pulse, the block's raw buffer is free
   * - ``block_accepted``, ``block_discarded``
     - input, sequencer
     - one-cycle pulses for the statistics
   * - ``pass_start``
     - sequencer, all units
     - one-cycle pulse at the start of a spectrum
   * - ``dechirp_start``
     - sequencer, input
     - one-cycle pulse, dechirp the taken block in direction ``pass_down``
   * - ``load_valid``, ``load_index[8:0]``, ``load_re[15:0]``, ``load_im[15:0]``
     - input, transform
     - dechirp output ``n`` (natural order), one per cycle at most
   * - ``dechirp_done``
     - input, sequencer
     - one-cycle pulse after the last load
   * - ``transform_start``, ``transform_done``
     - sequencer, transform
     - one-cycle pulses around the ``SF`` stages
   * - ``readout_start``
     - sequencer, transform
     - one-cycle pulse, stream the bins in natural order
   * - ``bin_valid``, ``bin_index[8:0]``, ``bin_re[15:0]``, ``bin_im[15:0]``, ``bin_last``
     - transform, combining
     - one bin in every cycle of the stream, with no gap
   * - ``block_exponent[4:0]``
     - transform, combining
     - ``E``, stable from ``transform_done`` to the next ``pass_start``
   * - ``sum_valid``, ``sum_index[8:0]``, ``sum_value[15:0]``, ``sum_last``
     - combining, peak search
     - the new sum of each bin, in natural order, with no gap
   * - ``floor_valid``, ``floor_sum[24:0]``
     - combining, peak search
     - ``F``, a one-cycle pulse no later than one cycle after ``sum_last``
   * - ``combine_done``
     - combining, sequencer
     - one-cycle pulse once every accumulator write of the pass is done

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - word
     - address
   * - ``u_raw0``, ``u_raw1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``{8'b0, I, Q}``, 12 bits each
     - sample index
   * - ``u_bank0``, ``u_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``{re, im}``, 16 bits each
     - point address without its lowest bit, bank by parity
   * - ``u_acc0`` to ``u_acc3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - four 16-bit bins
     - ``{channel[0], direction, bin[8:2]}``
   * - ``u_cand``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``{7'b0, bin, score}``
     - ``{channel, list, index[3:0]}``

Port A of each bank reads and port B writes. The read time at the slow
corner is 6.42 ns for a 512-word macro and 5.25 ns for a bank, or 7.21 ns and
5.90 ns with the late derate of 1.1235, so a 512-word macro leaves about
0.9 ns of the 8.696 ns period for wire and clock skew once the capture flop's
setup is paid.

Floorplan
---------

The die is a rectangle exactly 1.5 times as wide as it is high. Its core
holds the synthesized standard cells, counted without the synthesis buffers,
and the nine macros at a utilization of 52%, with the keep-out counted as core
area. The west margin is 42 sites (20.16 um) and the south and north margins
are 6 rows (22.68 um), so that the cells' pins fall on the routing tracks.
With ``A`` the area of cells and macros, the die height ``H`` solves

``(1.5 H - 2 * 20.16) * (H - 2 * 22.68) = A / 0.52``

and is rounded to a whole number of 3.78 um rows. The width is ``1.5 H``, and
the east margin takes what is left of a 0.48 um site.

The RTL is frozen, and so is the outline. The netlist of the frozen RTL
gives 377 rows, and the floorplan sets that number rather than deriving it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, without synthesis buffers
     - 39,979 cells, 603,014 um2
   * - macros
     - 9, 1,001,871 um2
   * - core
     - 2,165.28 x 1,425.06 um (377 rows), 3,085,654 um2
   * - utilization at the floorplan
     - 52.0%
   * - die (frozen)
     - 2,205.63 x 1,470.42 um, 3,243,202 um2
   * - margins
     - west 20.16 um, east 20.19 um, south and north 22.68 um

Keep-out
~~~~~~~~

The keep-out holds the chip's ring-oscillator process and aging monitor. It
is a square of side ``sqrt(0.06 W H)``, snapped to the site and row grid
(441.12 x 442.26 um, 6.02% of the outline), centered at a third of the die
width and half its height (735.21, 735.21 um) to within 0.09 um. It is a
routing obstruction on Metal1 to Metal3 and a placement blockage, and no row
runs through it. Metal4, Metal5 and TopMetal1 cross it. The placement
blockage and the row cut reach one row further north and south than the
obstruction, because the rails on its north and south edges are cut by the
Metal1 obstruction.

Macros
~~~~~~

Every SRAM has its signal pins on its lower edge. R0 turns them south and MX
turns them north, each toward its own logic.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - place
   * - ``u_raw0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 20.16, 1252.62
     - north-west corner
   * - ``u_raw1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - MX
     - 20.16, 22.68
     - south-west corner
   * - ``u_bank0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - 446.88, 1306.99
     - north edge, over the keep-out
   * - ``u_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 446.88, 22.68
     - south edge, under the keep-out
   * - ``u_acc0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 1395.20, 1252.62
     - north-east corner
   * - ``u_acc2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 1395.20, 921.28
     - east edge, facing ``u_acc0``
   * - ``u_cand``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R0
     - 1395.20, 792.42
     - under ``u_acc2``, west side of the column
   * - ``u_acc3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 1395.20, 354.02
     - east edge, facing ``u_acc1``
   * - ``u_acc1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - 1395.20, 22.68
     - south-east corner

The raw buffers and the accumulators are flush with the core edges. Each
facing pair of accumulators shares a channel of 140 um, which holds the
capture and drive flops of both macros. The banks are centered on the keep-out
as far as the raw buffers allow, with a gap of 10.08 um to them. ``u_cand``
sits 10.08 um under ``u_acc2`` at the west side of the column, with its pins
toward the middle of the column, and leaves the east edge of the middle to the
report pins. The middle of the column, 375.9 um high between ``u_acc3`` and
``u_acc2``, carries a partial placement blockage of 65% during global
placement, which is removed before legalization because the detailed placer
takes it for a hard blockage. The placed and repaired design fills the middle
to 37% (51% without the blockage), which leaves room for the clock tree below
40%.

Rows are cut 2.88 um east and west and 3.78 um north and south of every
macro, and row segments shorter than 30 um are removed, so the 10.08 um gaps
between macros hold no cells and serve as routing channels.

Pins
~~~~

All signal pins are on Metal3 at the west and east edges and on Metal2 at the
south edge, 0.8 um long. The committed pin order (``flow/pin_order.cfg``)
gives their order, from west to east on the south edge and from south to
north on the west and east edges. Every port must appear in it exactly once.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pitch
     - center
   * - west
     - ``smp_*`` (30 pins)
     - Metal3
     - 3.36 um
     - between ``u_raw1`` and ``u_raw0``, y = 733.32 um
   * - east
     - ``rpt_*`` (58 pins)
     - Metal3
     - 3.36 um
     - middle of the column, y = 733.32 um
   * - south
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (103 pins)
     - Metal2
     - 0.96 um
     - gap between ``u_bank1`` and ``u_acc1`` (245.5 um wide), x = 1272.5 um

The clock and reset pins lie near the middle of the south group. Signals
route on Metal2 to Metal5 and nothing of the block is drawn on TopMetal2.

Power grid
----------

The grid has one supply pair, ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and
``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of one net
     - region
   * - Metal1
     - rails on every row
     - 0.44 um
     - 7.56 um (two rows)
     - core rows
   * - Metal5
     - horizontal straps across the SRAM supply pins
     - 1.2 um
     - 20.0 um
     - over each SRAM
   * - TopMetal1
     - vertical straps, the block's supply pins
     - 2.2 um
     - 75.6 um
     - whole core

The rails join the TopMetal1 straps through stacked vias at every crossing.
No Metal5 strap runs over the cells, because it would be parallel to the
rails and could feed them only through long rows of vias that block Metal2 to
Metal4. Over each SRAM the Metal5 straps cross its Metal4 supply pins, which
run upright, and join the TopMetal1 straps above. ``VDD!`` covers only the
38.8 um of periphery beside the signal pins, so the 20 um pitch puts at least
one ``VDD`` strap across it in either orientation. The straps take 12% of
Metal5 over the macros, the only signal layer there.

The static drop is limited to 2% of the supply on each rail, 21.6 mV at the
slow corner's 1.08 V. The estimate below takes the cells' 29 mA spread over
the 1.88 mm2 of core outside the macros and the keep-out. Each rail of a net
feeds 7.56 um of rows, and each crossing of a rail and a strap has a via stack
of about 18 ohm (four layers of five cuts and two top cuts).

.. list-table::
   :header-rows: 1

   * - part
     - estimate
   * - Metal1 rail between straps 75.6 um apart, 0.307 ohm/um
     - 0.03 mV
   * - via stack Metal1 to TopMetal1, 8.8 uA
     - 0.16 mV
   * - TopMetal1 straps, fed along their length as pins
     - none

The drop is set by local current density rather than by the grid's pitch.
Placed with a toggle rate of 0.1 on every net, the flow's drop analysis gives
55 mW, 23 mW of it in the macros, and a worst drop of 0.46% on ``VDD`` and
0.65% on ``VSS``. The worst points lie at clock gates, which drive their
gated clock nets alone until the tree is built. Sign-off judges the
drop at the power of its workload.

Clock tree and scan
-------------------

``clk`` and ``pclk`` enter on Metal4 at the middle of the south pins, and a
``sg13g2_buf_16`` beside each pin drives its tree. The tree builder builds
both trees after detailed placement, with leaf clusters of at most 8 sinks
within 40 um, the library's fanout limit, and buffers at most 100 um apart.
It balances the gated trees against the free branches. A trunk planned by
script, with the tree builder's subtrees under each tap, would leave that
balance to the script, since the tree builder does not balance the nets that
it is given one by one. Three gates each drive 600 to 900 registers spread
over the whole width, so that balance decides the skew.

Every clock net above the last buffer level is a trunk and routes on Metal4
and Metal5 at double width and spacing. A net that drives trunk buffers and
registers together gets a leaf buffer for its registers, so every clock net is
either a trunk or a leaf, and leaves route on Metal2 and Metal3. The tree is
built to a slew of 0.2 ns at register and macro clock pins and 0.4 ns at
other tree pins at the slow corner, and a driver over its limit is sized up.
The skew over all ``clk`` sinks, registers and macro clock pins, is at most
0.6 ns, and the registers behind the ports stay within 0.17 ns of the mean
arrival. Each macro's clock pins are taken off the tree before it is built
and hung on a buffer of their own, fed from the net of the macro's clock
that puts them 0.1 ns to 0.3 ns ahead of the macro's capture and drive flops.

The tree is judged at global route, with the parasitics of its routed
layers. Straight-wire estimates give a clock wire 2.49 ohm/um where a
double-width trunk has about 0.33, and moves made on them went wrong once
routed. Metal4 is blocked over every macro and Metal5 runs east and west, so
a trunk that must cross a macro of the accumulator column from north to
south goes round it. The tree builder does not know this, and such trunks
give the latest leaves and the highest clock slew. The runs behind these
rules are recorded in "First routed pass and sign-off" (run records) and
"Clock tree judged on global-route parasitics" (run records).

The routed tree is adjusted by the ECO stage, on the extracted parasitics of
the routed layout. A leaf buffer whose registers arrive more than 0.55 ns
after the earliest ``clk`` sink, or whose port registers arrive more than
0.12 ns after the mean, is fed from another net of its own clock's buffer
tree, within 600 um, whose measured result lies nearest the mean arrival.
A leaf whose port registers arrive more than 0.12 ns before the mean gets the
strongest weaker buffer that brings them to that bound, with their slew held
to 0.2 ns. A macro whose clock pin leads its capture and drive flops by less
than 0.1 ns or more than 0.3 ns gets the feed, within 900 um, and the
buffer or delay cell (``sg13g2_buf_2`` to ``sg13g2_buf_8``,
``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1``) whose measured lead
lies nearest 0.2 ns within 0.12 ns to 0.28 ns. No such choice may take the
pin earlier than 0.57 ns before the latest ``clk`` sink, move the port
registers further from the mean, or take the macro's setup or hold slack
under 0.02 ns. The nets that a trial alters are estimated with Metal4's own
resistance, which lay within 0.1 ns of the extraction on twelve tree nets of
run f6.

The stage routes in passes, each in an OpenROAD session of its own, since a
second routing call in one session ran about twelve times slower. The
trunks go first and alone, with Metal4 as the lowest routing layer, so the
router reaches each trunk pin by a stack of vias from Metal1 to Metal4.
Routed among the other nets, trunks joined nearby pins on Metal2 and Metal3
and reached pins by short jogs round their neighbours' wires. Only the
trunks that the change alters or that break the trunk rule on the frozen
layout (580 of 953 on run f6) lose their wires, and they are routed in held
sessions: a scratch session reads the stage's database as DEF, makes every
other net a special net whose metal is special wiring, and routes the
trunks, whose wires are then written back into the stage's database. The
router treats held metal as fixed, where it rewrites or crosses metal that
it reads back as routed. Signal nets are held only below Metal4, so that
the trunks take straight ways on Metal4 and Metal5; a signal net whose
metal on Metal4 or Metal5 then lies within double spacing of a new trunk,
or that a trunk meets in a session's violations, loses its wires. A trunk
in a violation with another trunk or a supply net is routed again in the
next session, up to six. The cleared signal nets are routed second, around
the trunks, whose guides are taken away so that the router keeps their
wires, together with the leaves that the stage alters and the leaves with
wires on Metal4 or Metal5, whose guides are moved down to Metal2 and
Metal3. Every other net keeps its guides there, so the router can move its
wires for them. The third pass adds antenna diodes, routes the trunks that
got one alone, as in the first, and extracts the saved layout. On that
extraction the fourth pass sizes cells on paths within 0.03 ns of failing
setup at the slow corner, and, while the ``clk`` skew at the slow corner is
over 0.58 ns with a macro clock pin as its earliest sink, gives that pin's
buffer the next slower master, keeping the macro's lead at 0.11 ns or more
and its slacks; the macro step before it judged the skew on estimates,
which read 0.045 ns under the extraction. The fourth pass then routes the
other nets that got a diode and the nets of the changed cells.

Two tidy passes follow. The fifth first gives a leaf buffer's sinks whose
straight line from the buffer crosses the keep-out a buffer at their mean,
if no line from there to one of them crosses it: the leaf buffer itself
moves there when all its sinks are such, and otherwise a copy of it, fed
from the same trunk, takes them; the legalizer places these buffers with
every other cell locked. On Metal2 and Metal3 such a leaf would have to run
round the keep-out's corner, where the router found no room. On run f6 this
moves three buffers and adds three copies. The pass then routes again,
alone with Metal4 as the lowest layer, each trunk that the fourth left with
wires on Metal2 or Metal3 and each trunk that feeds a moved or copied
buffer, after clearing the signal nets beside its pins, together with the
trunks whose Metal4 or Metal5 wires lie nearer than double spacing to its
input pins, so that a via stack can land on each pin. Where a trunk's input
pin nearest to one of its diodes lies more than 100 um above or below its
driver, Metal5 is obstructed over the diode and that pin, grown by 10 um,
while the pass routes, since the router otherwise joins the diode above the
Metal4 run that it should protect. A group in which a trunk then breaks the
antenna rule, or comes nearer than double spacing to another net, keeps its
earlier wires. The sixth routes, in one call, the leaves with wires on
Metal4 or Metal5 and the leaves of the moved and copied buffers under
Metal4 and Metal5 obstructions over their guides, grown by one
global-routing cell and less 1.5 um round their cells' pins, since the
router has no layer range for one net and refuses a highest routing layer
below the trunks' wires (DRT-0415); the cleared signal nets; and the signal
nets nearer than double spacing to a trunk wire on Metal4 or Metal5, with
an obstruction over each such trunk wire grown by double spacing, since the
router keeps the trunks' double spacing along a run but not at a corner.

Under those obstructions the router counts tens of thousands of markers
against other nets' fixed metal, and its report stops at 10,000 of a kind,
so the sixth pass can leave shorts that its report does not name. Two
passes without the leaves' obstructions follow. The seventh (mend) first
gives diodes to the nets that the sixth left over the antenna rule, since
it repairs none, and then routes again the nets that got one, the signal
nets within 0.6 um of the new diodes' pins, the signal nets named in a
violation between two nets and every signal net with metal on Metal2 to
Metal4 within 2 um of one, up to three calls, each driven by the last
call's report. The eighth (corner) routes again, under the same trunk
obstructions, the signal nets still nearer than double spacing to a trunk
wire on Metal4 or Metal5.

The ninth (setup) extracts the layout in a session of its own and, on that
extraction, puts a ``sg13g2_buf_1`` between a macro's feed and its clock
pins while the ``clk`` skew at the slow corner is over 0.58 ns with that
macro's pin earliest, or while a macro leads its flops by more than 0.3 ns,
as long as the lead stays at least 0.11 ns and the macro's slacks hold; the
fourth pass's trim has no slower master for a feed that is already
``sg13g2_dlygate4sd2_1``. It then sizes the cells on paths within 0.1 ns of
failing setup at the slow corner and routes the nets of both and the signal
nets beside their pins.

The last routes the trunks from the ``clk`` and ``pclk`` ports again, alone,
since a later pass that read the ``pclk`` trunk back dropped the Metal4 run
from its pin ("ECO stage on run f6: clock leaves and a full reroute" (run records), "ECO stage on run f6: trunk via stacks and macro clock leads" (run records),
"ECO stage on run f6 in five passes: run f6s" (run records), "ECO tidy passes on run f6s: run f6t" (run records),
"ECO tidy passes with trunk groups and grown leaf obstructions: run f6u" (run records),
"Leaf buffers across the keep-out: runs f6v and f6w" (run records),
"Mend and corner passes after the leaf pass: runs f6x and f6y" (run records),
"ECO routing in held sessions: trials f6z3 and f6z4" (run records),
"ECO trunks over displaced signal metal: runs f6z5 and f6z6" (run records)).

The 176 clock gates are ``sg13g2_slgcp_1`` cells instantiated in
``acq_clock_gate``, with their test enable on ``scan_en``. The platform lists
the cell as not to be used, which only keeps synthesis from inferring it.

Every flop is replaced by its scan equivalent after the floorplan and before
the power grid, because ``scan_replace`` stops on this kit once the grid
exists. After global placement the 5,755 scan flops are stitched into eight
chains by location. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
``pclk`` flops, so no chain crosses domains and none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0 to 6
     - ``clk``
     - 780
     - ``scan_in[i]``, ``scan_out[i]``
   * - 7
     - ``pclk``
     - 295
     - ``scan_in[7]``, ``scan_out[7]``

The flops of a domain are ordered along a serpentine of horizontal strips
30 um high and cut into chains of equal length. A flop whose output feeds only
the D input of one other flop of its domain is kept directly ahead of that
flop. Every synchronizer stage but the last is such a flop, so the stages of
a synchronizer stay together and no chain ends on a first stage. ``scan_en``
reaches every scan enable and every clock gate's test enable, and is buffered
with the rest of the netlist. The RTL ties ``scan_out`` low, and the
stitching replaces each tie with the last flop of its chain. The chain order
is written to ``build/flow/reports/scan_chains.txt`` for the shift
simulation.

Timing constraints
------------------

One SDC, ``constraints/chirp_acq.sdc``, serves sign-off and the flow. It reads
the mode and the corner's role from ``SIGNOFF_MODE`` and ``SIGNOFF_ROLE``, or
in the flow from ``FLOW_MODE`` and ``FLOW_ROLE``, and stops on any other value.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``, ``test_mode``
     - ``clk`` period
     - ``pclk`` period
     - used by
   * - ``func``
     - 0 by case analysis
     - 8.6956 ns
     - 20 ns
     - sign-off
   * - ``shift``
     - 1 by case analysis
     - 40 ns
     - 40 ns
     - sign-off
   * - ``flow``
     - free, bounded by 8.6956 ns without hold check
     - 8.6956 ns
     - 20 ns
     - every flow stage, slow role

The flow leaves ``scan_en`` and ``test_mode`` free, so that placement and
repair see the shift paths and their hold checks. Setup uncertainty is
0.26 ns on ``clk`` and 0.6 ns on ``pclk``, and hold uncertainty is 0.05 ns on
both.

.. list-table:: Derates by corner role
   :header-rows: 1

   * - role
     - late cell
     - early cell
     - late net
     - early net
   * - slow
     - 1.1235 (1.05 x 1.07)
     - 0.95
     - 1.05
     - 0.95
   * - typical, fast
     - 1.05
     - 0.95
     - 1.05
     - 0.95

Every input is driven by ``sg13g2_buf_4`` and every output has a load of
10 fF. The maximum transition is 0.8 ns on the design and 0.4 ns on clock
paths. Port delays count from the mean register clock arrival
(``at_mean_arrival``) and have a minimum of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_chan``, ``smp_last``
     - ``clk``
     - 3.5 ns
     -
   * - ``smp_ready``
     - ``clk``
     -
     - 4.35 ns
   * - ``rpt_valid``, ``rpt_chan``, ``rpt_timing``, ``rpt_doppler``,
       ``rpt_score``, ``rpt_symbol``
     - ``clk``
     -
     - 4.35 ns
   * - ``rpt_ready``
     - ``clk``
     - 3.5 ns
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 9 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 40% of the period
     - 40% of the period

The clocks have no clock group. Every path between them and every path from
an asynchronous input is bounded by ``set_max_delay -ignore_clock_latency``
and has its hold check removed by ``set_false_path -hold``.

.. list-table:: Exceptions
   :header-rows: 1

   * - from, to
     - bound
     - reason
   * - ``rst_n``
     - 8.6956 ns
     - asserted asynchronously, released through ``u_engine_reset``
   * - ``presetn``
     - 20 ns
     - asserted asynchronously, released through ``u_register_reset``
   * - ``scan_en``, ``test_mode`` (``flow`` mode only)
     - 8.6956 ns
     - change only while the clocks are stopped or shifting
   * - ``u_regs.settings_hold`` to ``u_regs.config_*``
     - 8.6956 ns
     - loaded only while the handshake is idle and ``presetn`` is released,
       captured two synchronizer stages after the request
   * - ``u_regs.snapshot_hold`` to ``u_regs.copy_*``
     - 8.6956 ns
     - loaded only while the handshake is idle, copied two synchronizer
       stages after the request
   * - to the D input of the first stage of each ``acq_sync``
     - 8.6956 ns
     - a request, acknowledge or configured flag from the other domain

A warning while the flow reads the SDC, such as a name that matches nothing,
stops the flow. The placement stage also stops on an unconstrained endpoint
or any other finding of ``check_setup``.
