Verification
============

The engine is verified at its ports by one self-checking testbench,
``chirp_acq_tb`` in ``tb/chirp_acq_tb.sv``. It was written from the
specification and the interface specification alone. It drives the sample
stream, the report stream and the APB slave, and it judges the engine by what
appears at the ports and in the registers. It does not look inside the
design, override a parameter or write a file. The stimulus and the expected
reports come from the bit-exact reference model, which writes them into
``tests/cases/`` (``model/make_cases.py``).

The bench is built by Verilator (``--binary --timing``) and runs once for
each entry of the bench's ``plusargs`` in ``design.json``. A run passes when
its last line is ``BENCH PASS``. An error prints a line that starts with
``BENCH FAIL``, and a run stops after 25 of them. The sign-off command runs
the same bench on the synthesized and the final netlists, from random and
all-ones start states. The twelve runs take about 19 s of simulation
together on the RTL, within the budget of 40 s.

Clocks and resets
-----------------

``clk`` runs at the period given by ``+period_ns`` (8.6956 ns, which the
sign-off command appends), rounded to an even number of picoseconds. ``pclk``
runs at 20 ns and starts at an odd number of picoseconds, so no edge of one
clock meets an edge of the other. Runs with ``+seed`` draw that start offset
from the seed.

A run starts with both resets asserted at time zero. Later resets are
asserted 1 ns after a rising edge of their own clock, except in the reset
sweeps and in ``reset_random``, which place them as described below. A reset
lasts the specification's minimum of four cycles of its own clock unless
stated otherwise. Bench stimulus changes on the falling edge of its clock,
and port outputs are read there.

Checks in all runs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - reset of the clk domain
     - ``rpt_valid`` and ``smp_ready`` are 0 at each falling edge of ``clk``
       while ``rst_n`` is low, from the first edge after it falls, because
       the reset is asserted asynchronously
   * - settings after ``rst_n``
     - no sample is taken in the first four clk cycles after ``rst_n``
       ends, because the settings need two synchronizer stages after the two
       of the reset release
   * - reset of the pclk domain
     - ``apb_pready`` is 0 likewise while ``presetn`` is low
   * - known outputs
     - ``rpt_valid``, ``smp_ready``, ``apb_pready`` and ``apb_pslverr`` are
       known once the reset of their domain has acted, and the report fields
       are known while ``rpt_valid`` is 1
   * - report stability
     - once ``rpt_valid`` is 1 with ``rpt_ready`` at 0, it stays 1 and the
       fields stay unchanged until the report is transferred
   * - report order
     - each transferred report matches the next expected one, and none
       arrives beyond the expected list
   * - APB timing
     - a transfer completes in its first access cycle, with ``apb_prdata``
       and ``apb_pslverr`` known. An access that starts within four pclk
       cycles after ``presetn`` ends may take up to four wait states.
   * - settings write
     - the ``STATUS`` read that follows a write to a setting shows
       ``STATUS[0]`` at 1, because no transfer completes within one pclk
       cycle
   * - statistics
     - at the end of each phase, once the engine is idle, the counters agree
       with the bench (below)
   * - watchdog
     - a run fails when it exceeds a simulated time set from the length of
       its case

The bench follows each accepted sample through the block rules of the
specification (Data path, Blocks), with the ``CONTROL`` and ``SPREAD`` values
in force at the block's first sample. From this it knows the complete and
discarded blocks that ``STAT_BLOCKS`` must show, and the block numbers that
the reports carry. ``STAT_REPORTS`` must equal the number of reports
transferred since ``rst_n``. ``STAT_ELAPSED`` must lie within the clk cycles
from the end of ``rst_n`` to the snapshot request and to its completion, with
a margin of six cycles for the reset synchronizer. ``STAT_BUSY`` must not
exceed ``STAT_ELAPSED``, and it must cover at least ``SF * N / 2 + N`` cycles
for each spectrum of a complete block, because the transform does one
butterfly per cycle and the peak search takes one bin per cycle.
``STAT_SPECTRUM[11:0]`` must reach that minimum for the largest SF
processed, and ``STAT_SPECTRUM[23:16]`` must not exceed 19. While
``rpt_ready`` stays at 1, ``STAT_SPECTRUM[11:0]`` must not exceed 3,600 and
``STAT_BUSY`` must not exceed 3,600 cycles for each spectrum, and a run whose
reports all left that way must have measured a latency. Under back-pressure
these upper limits do not apply, because a down-chirp spectrum waits for free
queue entries and that wait is counted.

The engine is taken to be idle when ``STAT_BUSY`` has not changed over 1,000
clk cycles between two snapshots. A report that arrives after the expected
ones and an idle engine fails the run.

Runs
----

The runs are listed in the order of ``design.json``, shortest first.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - plusargs
     - what the run checks
   * - ``+test=apb``
     - Reset values of all registers while ``rst_n`` holds the clk domain in
       reset, when ``STATUS`` reads 1. Read back of each setting with fixed
       patterns and a walking one, and the range limits of ``SPREAD`` and
       ``SYMBOLS`` for all 4-bit values. Address bits 1 and 0 are ignored.
       ``apb_pslverr`` with read data 0 on unmapped addresses, and on writes
       to ``ID``, ``STATUS`` and the statistics, which change nothing.
       ``SNAPSHOT`` reads 0 without error. Transfers run back to back. An
       access whose setup phase falls in the last cycle of ``presetn``, and a
       read and a write in the first cycle after it. An APB access and a
       sample in the first cycle after ``rst_n``. The snapshot handshake and
       merged snapshot requests. Settings through the crossing, judged by
       ``STAT_BLOCKS`` over blocks of zeros, which give no report: channel
       mask, enable, short, long and mixed blocks, ``SPREAD`` written three
       times during a transfer, and ``SPREAD`` changed in mid-block.
       ``presetn`` alone three times while the clk domain runs, after which
       the registers and the statistics copies read their reset values, the
       engine is disabled and its counters are kept.
   * - ``+test=threshold +then=stages``
     - Case ``threshold``: a weak device whose peaks pass only against the
       floor of the same spectrum, with sums restarting every 8 blocks. Case
       ``stages`` then follows at SF7 without a reset (below).
   * - ``+test=reset_random +seed=5``
     - Case ``reset``, cut twice by a reset at a point drawn from the seed
       (``rst_n`` alone or both resets, at any time within a cycle, for 4 to
       11 cycles), with random stalls on both streams. Reports before each
       reset must be a prefix of the case's reports. The whole case then
       runs and must give its reports.
   * - ``+test=detect_sf8``
     - Case ``detect_sf8``, with a short and a long block that must be
       discarded.
   * - ``+test=wrap +then=rounding``
     - Case ``wrap``: both Doppler signs, timings on both sides of N/2, the
       largest window and a pair at the modulo wrap, with gaps in the sample
       stream. Case ``rounding`` then follows at SF7 without a reset
       (below).
   * - ``+test=detect_sf9 +then=ties``
     - Case ``detect_sf9``, whose ``SPREAD`` and ``SYMBOLS`` writes are out
       of range and must be limited. Case ``ties`` then follows at SF7
       without a reset (below).
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic (below), then ``rst_n`` at 48 points
       of a settings transfer, 6.1 ns apart from the edge that ends the last
       write. After each reset an APB access and a sample follow in the first
       cycle, and the engine must hold the new set whole. Set 0 enables
       channel 0 at SF7 and set 1 channel 1 at SF8, and three blocks tell the
       new set from the old one and from a mix of the two.
   * - ``+test=detect_sf7 +then=threshold``
     - Case ``detect_sf7`` at SF7 with channel 6 masked off. Case
       ``threshold`` then follows at SF8 without a reset, so channel 0 must
       restart its sums and clear its previous down list. Its reports must
       be those of a fresh engine, with the block numbers of channel 0
       advanced by its 10 earlier blocks.
   * - ``+test=reset_apb``
     - ``presetn`` alone in mid-traffic, with the sample stream continuing
       through it and an access whose setup phase falls in the reset. Both
       resets together in mid-block, then the whole case. ``presetn`` at 48
       points of a settings transfer, after which the registers read their
       reset values and the engine holds the reset set whole, so all blocks
       are discarded.
   * - ``+test=collide +then=crowd``
     - Case ``collide``: two devices on a shared down bin, on a shared up
       bin, a cross pair, and three transmitters whose nine pairs all lie
       apart in timing, so one spectrum gives more than K reports. Case
       ``crowd`` then follows at SF8 without a reset (below).
   * - ``+test=backpressure +seed=3``
     - Cases ``collide``, ``crowd``, ``paused``, ``detect_sf8``, ``detect_sf7``
       and ``workload`` in turn, each from a fresh reset, which together detect
       in all eight channels. Samples are offered without the case's gaps, with
       random stalls and withdrawn offers. ``rpt_ready`` is held at 0 from the
       start until ``smp_ready`` has stayed low for 12,000 cycles, longer than
       two blocks can take, so the engine waits on a full report queue. The
       spectrum that waits must then show the wait, with
       ``STAT_SPECTRUM[11:0]`` saturated at 4,095. The bench then takes exactly
       K reports, the room that the waiting down-chirp spectrum needs, and
       holds ``rpt_ready`` at 0 for 6,000 cycles, twice. A spectrum with more
       than K detections (many of those in ``crowd``) thus pauses its
       extraction on a full queue while the next block is taken. The third time
       the bench takes up to 32 reports back to back, so the paused extraction
       ends while the next down-chirp spectrum waits for it (case ``paused``,
       below), and then holds ``rpt_ready`` at 0 for 6,000 cycles again. After
       that, or at the end of the stream, ``rpt_ready`` is held low for
       stretches of 4,000 to 30,000 cycles, with short random stretches between
       them. Each report must arrive once and in order, ``smp_ready`` must be
       seen low, and reports must have been held back for at least 1,000
       cycles.
   * - ``+test=workload``
     - Case ``workload``: eight channels at SF9 at the real block rate (one
       sample every 28.75 cycles on average), with ``rpt_ready`` at 1. The
       engine must not hold a sample back. The run prints the figures below
       and fails when one is over its limit.

``+cases=LIST`` replaces the case list of ``backpressure`` (comma
separated), and ``+case_dir=DIR`` reads the cases from another folder.

Crowded spectra
~~~~~~~~~~~~~~~

Case ``crowd`` runs at SF8 with sums of two blocks, a window of 63 bins and
a guard of 2 bins. Channels 0 to 3 each carry four devices whose up chirps
differ widely in strength while their down chirps differ little, so a pair
of a lower row of the down list often leaves before the pairs of the rows
above it. All 16 pairs of a channel lie in the window and apart in timing,
so each spectrum after the first reports every combination of an up entry
and a down entry, which at K = 4 is the most that a spectrum can give. One
pair of each spectrum lies within the guard of the timing wrap. Over the
eight spectra that pair leaves from each of the four rows of the down list
while pairs outside its guard remain, and a guard interval that wrapped
wrongly would remove them.

Channel 4 carries two steady devices and, in every second block, a device
for that block alone whose down peak lies 2, 4, 8, 16, 32, 64, 65, 128 or
129 bins above the peak of a steady device. The sums restart every two
blocks, so the added peak never persists, and a report of it shows a wrong
persistence distance.

Channels 5 to 7 carry four devices each whose down chirps differ more in
strength, so that in the spectra that report, the rows of the down list
keep the order of the devices. Their pairs lie in clusters within the guard
of each other, so the guard removes detections of every row and column.
Pairs near the timing wrap remove each other in channels 5 and 6, and in
channel 6 across the wrap. The own pairs of some of these devices are
removed in every spectrum and must not be reported.

The case generator checks that each added peak of channel 4 reaches the
final list of its block and is not reported, that every spectrum of
channels 0 to 3 after the first gives all 16 reports, one of them within
the guard of the wrap, and that every spectrum of channels 5 to 7 after the
first loses a detection to the guard, in channel 6 one across the wrap.

Butterfly rounding
~~~~~~~~~~~~~~~~~~

Case ``rounding`` runs at SF7 without noise, with one device in each of
channels 0 to 3 and sums of two blocks. The amplitude and phase of each
device are chosen so that the last butterfly of one of its peak bins has a
sum exactly one unit below the rounding half point, which must round down.
Channel 0 covers the real part of a top output, channel 1 its imaginary
part, and channels 2 and 3 the same parts of a bottom output. A peak bin
below N/2 is the top output of the last stage and one at N/2 or above its
bottom output. The case generator checks, for each of the four sums, that
a transform which rounds that sum up from one unit below the half point
changes the reports.

Guard boundary and equal scores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``ties`` runs at SF7 without noise, with sums of two blocks and a guard
of 2 bins (4 half bins). In channel 0 two devices are each as strong in the
up as in the down direction, so their two cross pairs, (j = 0, i = 1) and
(j = 1, i = 0), have exactly equal scores. They lie apart in timing, so both
are reported, and the one with the lower j must come first. In channel 1 two
weak devices lie exactly 4 half bins below and above the timing of a strong
one, and the guard must remove both. In channel 2 a weak device lies 5 half
bins from a strong one and must stay. The case generator checks that each of
these extraction faults changes the reports: a detection exactly ``2G`` half
bins below or above the reported one kept, a detection ``2G + 1`` half bins
away removed, and equal scores taken with the higher j first.

Rounding in the earlier stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``stages`` runs at SF7 without noise in channels 4 to 7, with a power
shift of 22 so that no sum saturates. Each device is placed so that a
butterfly sum one unit below the rounding half point, on the way to one of
its peak bins, lies in stage 2, 3, 4 or 5 in turn. With case ``rounding``
for the last stage, stages 2 to 6 are covered. The case generator checks for
each of stages 2 to 5 that a transform which rounds such sums up in that
stage alone changes the reports.

Stages 0 and 1 multiply by 0 or 32,767 only. At a stage shift of 0 no sum
there comes within 4,799 units of a half point, so a rounding fault in those
stages shows only at a stage shift of 1 or 2, which needs inputs near full
scale. No case reaches that.

Extraction paused until the next block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``paused`` is written for the ``backpressure`` run at K = 4. It runs
at SF7 in channel 2 with four devices whose pairs lie apart in timing. The
14 reports of block 1 leave three queue entries free, so the down-chirp
spectrum of block 2 waits until the bench takes K reports. Its 12 detections
then fill the queue, and its extraction pauses, with one detection left
after the second release. Meanwhile block 3 has been transformed and waits
for the pairing logic before its candidate lists are loaded, until the third
release lets the extraction end. The readout of block 3
then starts one cycle after its list load. The weakest down peak moves to bin
1 from block 2 on, so the first candidate of block 3 is tested against the
last entry of its previous down list, which is the last to be loaded. The
case generator checks the report counts of blocks 1 to 3, and that a stale
last entry changes the reports of block 3.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

The case ``reset`` has two streams. ``interrupt.hex`` is sent first, and
``rst_n`` falls 200 samples into its last block (halfway at SF7). The reports
seen before the reset must be a prefix of ``interrupt_reports.hex``. After the
first report ``rpt_ready`` is held at 0, and the reset falls once a report is
waiting, which must then be dropped. While ``rst_n`` is low the next sample is
offered, and it must not be taken. After
the reset the bench reads ``CONTROL`` in the first pclk cycle and offers the
rest of the interrupted block from the first clk cycle. It then waits,
without writing anything, until ``STATUS`` shows the settings sent again
(``STATUS[0]`` at 0 and ``STATUS[2]`` at 1). The rest of the block must be
discarded, and ``samples.hex`` must then give ``reports.hex``.

``reset_apb`` cuts the same stream with ``presetn`` alone. The interrupted
block goes on arriving during the reset and may be counted either way,
because the reset set can land while it arrives. Blocks
processed after the reset set has landed use its settings, which the model
does not cover, so from the reset on reports are checked by protocol and
count only. A block sent once the reset set has landed must be discarded,
``STAT_ELAPSED`` must not restart, and the counters must agree with the
bench. For both resets together, the case's settings are written again
before ``samples.hex`` is sent, and the case's reports must follow.

Case files
----------

Each case is a folder in ``tests/cases/`` with hexadecimal text files for
``$readmemh``, one word per line. A file may open with one comment line
(``//``), and its last line is the all-ones word of its width. A file that is
missing or has no end marker, or a word with a reserved bit set, fails the
run.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - file
     - bits
     - word
   * - ``settings.hex``
     - 44
     - ``{addr[11:0], data[31:0]}``, APB writes applied in order, after
       which the bench waits for ``STATUS[0]`` at 0 and ``STATUS[2]`` at 1
   * - ``samples.hex``
     - 48
     - ``{gap[15:0], 3'b000, last, 1'b0, chan[2:0], i[11:0], q[11:0]}``,
       where ``gap`` is the number of idle clk cycles before the sample is
       offered
   * - ``reports.hex``
     - 64
     - ``{8'h00, chan[2:0], timing[9:0], doppler[9:0], score[16:0],
       symbol[15:0]}`` in delivery order
   * - ``interrupt.hex``
     - 48
     - case ``reset`` only, the stream that ``rst_n`` interrupts
   * - ``interrupt_reports.hex``
     - 64
     - case ``reset`` only, the reports of ``interrupt.hex`` from a fresh
       engine

The cases write all seven settings, including ``CONTROL``, whose reset value
leaves the engine disabled.

Figures
-------

The workload run takes a snapshot before its first sample and another once
the engine is idle after its last report. It prints three figures, which
become the sign-off figures ``bench_spectrum_cycles``, ``bench_load_pct`` and
``bench_report_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - line
     - source
     - limit
   * - ``FIGURE spectrum_cycles N``
     - ``STAT_SPECTRUM[11:0]``
     - at most 3,600
   * - ``FIGURE load_pct N``
     - 100 x the growth of ``STAT_BUSY`` over that of ``STAT_ELAPSED``
       between the two snapshots
     - below 50
   * - ``FIGURE report_latency_cycles N``
     - ``STAT_SPECTRUM[23:16]``
     - at most 19

A figure of 0 fails as well, because it means that nothing was measured.
The load window opens about one block period before the first block
completes and closes within about 1,000 cycles of the last spectrum, so the
load reads slightly below the engine's steady load.

Report latency at K = 8
-----------------------

The requirement states the report latency at K = 8, and the RTL is frozen at
K = 4. ``make function`` therefore runs the bench again after the sign-off
runs (``make bench-k8``). ``tb/run_bench.sh`` builds it with Verilator on
the RTL, with ``CANDIDATES`` set to 8 in a copy of ``rtl/chirp_acq.v``, and
the model generates the cases at K = 8, all under ``build/bench/k8``. The
runs are ``workload``, ``collide`` followed by ``crowd``, and
``backpressure``. The bench reads K from ``ID``, and every case checks
``STAT_SPECTRUM[23:16]`` against 19 cycles as at K = 4.

The latency grows with the number of detections in a spectrum, because the
first K reports must all leave within it. The figures below come from
``make bench-k8`` on this revision.

.. list-table::
   :header-rows: 1

   * - case
     - longest report latency
   * - ``workload``
     - 12 cycles
   * - ``collide``, ``crowd``
     - 18 cycles
   * - ``crowd`` and ``paused`` under back-pressure
     - 18 cycles
   * - ``detect_sf8``, ``detect_sf7`` under back-pressure
     - 13 and 11 cycles

Planted faults
--------------

``make bench-bad`` (``tests/cases/check_bench_bad.sh``) applies one patch at
a time to a copy of the RTL, builds the bench on it and runs the case that
must catch it. Each run must fail with the message below. Each fault needs
its own build of a few minutes, so the target is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - fault
     - run
     - first failure
   * - guard interval open at its lower end
     - ``detect_sf9`` then ``ties``, K = 4
     - ``report 5 is chan 1 timing 36 doppler 4 score 10174``, where
       channel 2 was expected
   * - guard interval open at its upper end
     - ``detect_sf9`` then ``ties``, K = 4
     - ``report 5 is chan 1 timing 44 doppler 4 score 10286``
   * - guard interval one half bin wider
     - ``detect_sf9`` then ``ties``, K = 4
     - ``report 6 is chan 0 timing 20 ...``, where the detection of
       channel 2 at timing 65 was expected
   * - equal scores with the higher row first
     - ``detect_sf9`` then ``ties``, K = 4
     - ``report 1 is chan 0 timing 5 doppler 23 score 32372``, expected
       timing 247
   * - extraction two cycles longer
     - ``collide`` then ``crowd``, K = 8
     - ``collide: longest report latency is 20 cycles, the limit is 19``

Review findings and special cases
---------------------------------

The findings are those of the design review, and the special cases those of
the interface specification (Concurrent events, Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding or case
     - run
   * - R1 root of the halving modulo N
     - ``wrap``, ``detect_sf7``, ``detect_sf8``, ``detect_sf9``, and
       ``collide`` (case ``crowd``, guard across the timing wrap)
   * - R2 detections sharing a peak
     - ``collide``
   * - R3 report queue under back-pressure
     - ``backpressure`` (spectra of 16 reports in case ``crowd``)
   * - R8 ``presetn`` during a settings transfer
     - ``reset_apb`` (48 points), ``reset_clk`` (48 points with ``rst_n``),
       and the crossing proof (``make crossing-proof``)
   * - R9 access in the first cycle after ``presetn``
     - ``apb``, ``reset_apb``, ``reset_random``
   * - R10 state after reset independent of SRAM contents
     - ``reset_clk``, ``reset_apb``, ``reset_random``, and all runs in gate
       simulation from random starts
   * - S1 three transmitters, more than K reports
     - ``collide`` (with case ``crowd``), ``backpressure``
   * - S2 rest of a block after ``rst_n``
     - ``reset_clk``, ``reset_apb``
   * - S3 settings after ``rst_n`` alone, write during a transfer
     - ``reset_clk``, ``apb``
   * - S4 threshold against the floor of the same spectrum
     - ``threshold``, ``detect_sf7`` (``threshold`` after another SF)
   * - write during a settings transfer, several writes before one
     - ``apb``, ``reset_clk``
   * - ``SNAPSHOT`` written while one is pending
     - ``apb``
   * - two blocks complete close together
     - the case runs whose samples have no gaps
   * - both raw buffers full
     - ``backpressure``, and the case runs whose samples have no gaps
   * - report queue full
     - ``backpressure``
   * - ``SPREAD`` changed while a block arrives
     - ``apb``
   * - block whose SF differs from its channel's sums
     - ``detect_sf7`` (followed by ``threshold``), ``collide`` (followed by
       ``crowd``), ``wrap`` (followed by ``rounding``)
   * - ``rst_n`` alone, ``presetn`` alone, both together
     - ``reset_clk``, ``reset_apb``, ``reset_random``
   * - a reset in each cycle of a settings transfer
     - ``reset_clk``, ``reset_apb``
   * - access and sample in the first cycle after each reset
     - ``apb``, ``reset_clk``, ``reset_apb``

Findings R4 to R7 and R11 concern the layout and the flow, and are checked
there.

Limits of the bench
-------------------

The bench sees the settings of the clk domain only through what the engine
does with blocks, so a set that lands briefly before it is replaced is not
seen. This applies to "the earlier set whole or none of it" after
``presetn``, which the crossing proof covers instead. ``WINDOW``, ``GUARD``, ``THRESHOLD``, ``POWER_SHIFT`` and
``SYMBOLS`` are seen only through the reports of the model's cases. The fall
of ``STATUS[2]`` after ``rst_n`` is not checked. The time at which
``smp_ready`` rises after ``rst_n`` is checked only against the four-cycle
bound above, not against the arrival of the settings. ``scan_out`` is not checked, because the
netlists drive it from the scan chains.

Some faults of the design cannot be seen at the ports. The mutant check of
the sign-off proves some of them equivalent and leaves the others as
survivors:

- An error in the rounding of a butterfly shows only when a sum lies within
  a few units of a rounding half point on the way to a reported peak bin.
  Case ``rounding`` places one sum of each kind one unit below the half
  point in a final butterfly, and case ``stages`` places such sums in
  stages 2 to 5. An error that shows only in stages 0 and 1, at a stage
  shift of 1 or 2, can pass.
- The statistics snapshot may be captured at any clk edge between the
  request and its completion, so a holding register that is captured again
  while the handshake is in progress mostly gives statistics that are just
  as valid. Survivor 28 (the clk domain clears its acknowledge in every
  cycle without a capture, so that the acknowledge toggles while the request
  is high) also breaks the crossing in one window: when ``SNAPSHOT`` is
  written in the first pclk cycle after a completion, a toggle that the pclk
  domain samples late completes the new snapshot at once with a holding
  register loaded one clk edge before the write. The bench can write in that
  cycle only blind, and then cannot tell from the ports whether the write
  was merged into the snapshot that was completing, which may return older
  statistics. The snapshot proof below fails on this mutant.
- The clk-domain copy of the settings is loaded with the first set after
  ``rst_n``, before any sample can be taken, so its own reset value is never
  used.
- The first bin of a down-chirp spectrum reaches the pair evaluators some
  ten cycles after its readout starts, so an end of the candidate list load
  that is signalled a few cycles early changes nothing.
- Some clock gates only save power, because their registers would reload
  values that do not change while they are used (the gates of the guard
  conflict table after its sweep, for example). A gate of that kind that
  stays open is not seen. An assertion that such a gate is closed while its
  unit is idle would have to look inside the design, which the bench must
  not do, and the frozen RTL holds none.
- A report's first-in-spectrum flag is cleared at the last bin of a
  down-chirp readout only while a pick is in flight. A readout starts only
  when the pairing logic is idle, so no pick is in flight at its last bin,
  and a fault in that term is not seen.
- The end of a pass waits for both the combining write-back and the list
  store, and the list store always ends at least four cycles later. A fault
  that lets the pass end one cycle later stays within the specification's
  cycle bounds and is not seen.
- A candidate-list load that is reported done as soon as it starts is
  not seen when the load is issued during the transform, some 500 cycles
  before the readout. Case ``paused`` holds the load back with a paused
  extraction, so that the readout starts with it. At K = 4 the extraction
  ends with the pick and the record stages in flight and only three queue
  entries free, so the readout starts one cycle after the load. Bin 1 then
  reaches the pair evaluators 13 cycles after the load starts, one cycle
  after the last entry of the previous down list, and the fault is still
  not seen.

The term of the first-in-spectrum flag is covered by a proof instead.
``make pairing-proof`` runs SymbiYosys with ``abc pdr`` at K = 4 on a copy
of the RTL (``tests/formal/pairing_model.py``) in which each clock gate is
an enable on ``clk``, ``scan_en`` and ``test_mode`` are 0, and ``rst_n`` is
low in the first cycle. The memories, the register file, the sums, the
floor, the list lengths, the pair masks, the ends of the dechirp and
transform passes and the choice of block are free values in the copy. This
only adds behaviours, so what holds for the copy holds for the design. The
proof shows in about 9 minutes that no pick is in flight at the last bin of
a down-chirp readout, so the term never acts. ``make pairing-proof-bad``
runs the same proof on a copy in which the sequencer issues the list load
and starts the down-chirp readout without waiting for the pairing logic to
be idle: the proof fails there with a counterexample of 1,706 steps, found
in 50 minutes. The mutant check of the sign-off still counts a fault in the
term as a survivor, because its own proof does not finish.

Three more survivors of the mutant check have proofs on the same kind of
copy. ``make survivor-proofs`` writes one copy for each task of
``tests/formal/survivors.sby`` (``tests/formal/survivor_model.py``), applies
the mutant to it as a patch where the copy must contain it, and runs the task
with a limit of 90 minutes. The sums, the floor, the ends of the dechirp and
transform passes and the choice of block are free values as in the pairing
proof. Each task also cuts what its property does not depend on, and the file
gives the reason for each cut and for each value that must stay exact.

The relation gate is proved in two tasks on one copy. Task
``relation_inputs`` shows with ``abc pdr`` that no pair row is inserted and
no sweep register loads from the last sweep cycle until ``extracting``
falls. Task ``relation_gate`` assumes this and shows by k-induction
(``smtbmc z3``, depth 3) that the inputs of the relation register keep their
value from the last sweep cycle through every extraction step. The pair
timings of rows 0 to 2 and the guard settings are free values in both
tasks, so any load of the inputs counts as a change and neither proof
depends on the values. ``make`` runs ``relation_inputs`` first, because
``relation_gate`` rests on it.

The early end of the list load is harmless as long as a down-chirp readout
starts at least one cycle after its load, because the first candidate
reaches the pair evaluators at least 12 cycles after the readout starts.
When the readout starts in the cycle after the load, the first candidate
reaches the evaluators in the cycle after the fourth down entry arrives. The
tasks of both load mutants therefore take the busy flag of the pairing
logic, the queue count and the passing rows as free values, so that the
readout may start in any cycle that the sequencer allows.

The held load needs one more fact. With that mutant every load after the
first is reported done before it starts, so a down-chirp readout that waits
for the pairing logic to go idle would start with its load if K queue
entries were free at that moment. Task ``load_apart`` shows with ``abc pdr``
that no down-chirp readout starts in the cycle of its list load, and
``loading_held`` assumes this. The end of the load is a free value in
``load_apart``, so the result holds for the design and the mutant alike.

``load_apart`` in turn takes the busy flag and the queue count as free
values within what task ``extraction_end`` proves of them by k-induction
(``smtbmc z3``, depth 2). That task checks the pairing logic alone, with
every input free. Its pair scores and timings are free as well, so the order
and the guard conflicts take free values with the final list and hold them
through the extraction, as in the design. A step that finds no winner then
leaves the masks as they are and repeats until the next reset. Any other
step removes its winner, because the conflict of a pair with itself is a
constant. An extraction that has not filled the queue therefore ends within
K x K steps, which the proof bounds with the count of pairs left. Once the
queue and the two stages after a step hold 15 reports, they hold at least 15
until the last step, and the busy flag falls three cycles later with at
least 13 reports queued. So when the busy flag falls LATE + 3 cycles (23 at
K = 4) or more after the extraction context was loaded, with no list insert
since, at most three queue entries are free. ``load_apart`` shows that the
context is always that old when a held load can start, because an up-chirp
readout lies between two down-chirp spectra.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - task and mutant
     - property
     - first run
     - second run
   * - ``relation_inputs``, no mutant
     - From the last sweep cycle until ``extracting`` falls, no pair row is
       inserted and no sweep register loads.
     - proved in 3 min 38 s
     - proved in 2 min 44 s
   * - ``relation_gate``, with ``scan_en`` inverted at the clock gate of the
       relation register of pairs 7 and 15, which holds the gate open
     - The inputs of the register (the timing of pair 15 and the guard
       interval of slot 1) do not change between the last sweep cycle, which
       loads it, and any extraction step, the only cycle that reads the
       relation table. An open gate would then reload the value that the
       register holds whenever it is read.
     - proved in 3 min 38 s
     - proved in 2 min 11 s
   * - ``load_done_early``, with ``~memory_enable`` stuck at 1 in the end of
       the candidate-list load, so the end is signalled while the last read
       is still in the memory
     - In the mutant, no candidate of a down-chirp readout reaches the pair
       evaluators before every valid entry of both lists has arrived.
     - proved in 6 min 26 s
     - proved in 10 min 1 s
   * - ``extraction_end``, the pairing logic alone
     - The busy flag is set only after a context load. When it falls 23
       cycles or more after the last context load, with no list insert
       since, fewer than K queue entries are free.
     - proved in 2 min 44 s
     - proved in 4 min 15 s
   * - ``load_apart``, with the end of the list load free
     - No down-chirp readout starts in the cycle of its list load.
     - proved in 7 min 15 s
     - proved in 9 min 20 s
   * - ``loading_held``, with ``memory_enable`` stuck at 1 in the clear of
       ``loading``, so every load after the first is reported done as soon as
       the sequencer looks for it
     - the same as for ``load_done_early``, in that mutant
     - proved in 7 min 37 s
     - proved in 8 min 46 s

The runs of ``extraction_end``, ``load_apart`` and ``loading_held`` were
made on this revision, and ``make survivor-proof-loading_held``, which runs
the three in order, proved them again in 3 min 48 s, 13 min 46 s and 7 min
27 s (25 min 5 s in all). The two runs of each other task were made on the
revision before, whose script differs for them only in how the task options
are grouped. On this revision they proved again in 7 min 16 s
(``relation_inputs``), 4 min 25 s (``relation_gate``) and 8 min 18 s
(``load_done_early``). Most of a run is the elaboration of the copy in
Yosys, about 2 to 3 minutes, and more on a loaded machine. The engines need
3 s to 3 minutes for ``relation_inputs``, under 1 s for ``relation_gate``,
6 s for ``extraction_end``, 3 to 8 minutes for ``load_done_early`` and
``loading_held``, and 3 to 9 minutes for ``load_apart``. The run time of
``abc pdr`` varies from run to run, because it gives up on a frame after a
time limit and retries later.

The proofs hold in functional mode only, with ``scan_en`` and ``test_mode``
at 0 from a reset in the first cycle, and ``extraction_end`` holds for any
sequence on the inputs of the pairing logic. The property of the relation
gate shows that the mutant's outputs equal the design's in every cycle. The
property of the list load shows only that the pairs are formed from complete
lists. With the load reported done early or held, a down-chirp readout can
start sooner than in the design, by up to the length of the load, which
``STAT_BUSY``, ``STAT_SPECTRUM`` and the report cycles would show. That
stays within the specification's bounds, and no proof covers it.

``make survivor-proofs-bad`` (``tests/formal/survivor_proofs_bad.sh``) runs
each task on a copy with a planted change, where it must fail. For
``relation_inputs`` the extraction starts in the first sweep cycle instead
of the last, while the sweep registers still load. For the relation gate the
sweep registers load in every cycle, so an open relation gate would take in
the interval of an empty sweep as soon as the extraction starts. For
``load_done_early`` and ``load_apart`` the sequencer starts a down-chirp
readout in the cycle of its list load and always loads K down entries, so
that the first block already has full lists. ``loading_held`` assumes that
this never happens, so its planted change lets the readout start one cycle
after the load, as the held load can, loads K down entries as well, and
starts the peak unit's load one cycle after the sequencer issues it. For
``extraction_end`` the pairing logic stays busy until its queue is empty, so
that a late extraction goes idle with the queue drained. These runs use
``abc bmc3`` to a depth of 500 on the same copy and properties, because most
counterexamples lie a few hundred cycles deep, which the bounded check
reaches in minutes. The times are those of one run of ``make
survivor-proofs-bad`` on this revision, 23 min 57 s in all.

.. list-table::
   :header-rows: 1

   * - task
     - counterexample
     - run time
   * - ``relation_inputs``
     - 301 steps, ``extracting`` at 1 in the second cycle of the first
       sweep
     - 3 min 38 s
   * - ``relation_gate``
     - 304 steps, the inputs change in the first cycle of the first
       extraction
     - 5 min 24 s
   * - ``load_done_early``
     - 172 steps, the first candidate meets the evaluators in the cycle in
       which the fourth down entry arrives
     - 4 min 21 s
   * - ``extraction_end``
     - 27 steps, the busy flag falls late with more than three queue
       entries free
     - 4 min 10 s
   * - ``load_apart``
     - 155 steps, the readout and the list load of the first down-chirp
       spectrum start in the same cycle
     - 3 min 33 s
   * - ``loading_held``
     - 172 steps, a candidate meets the evaluators before the last down
       entry has arrived
     - 2 min 46 s

The statistics crossing has a proof of its own. ``make snapshot-proof``
(``tests/formal/snapshot.sby``, with the copy written by
``tests/formal/snapshot_model.py``) takes the register file of the functional
ECO (the patched copy that ``make feco-sources`` writes) alone as the top,
with every input free, both resets low in the first step and high from then
on, ``scan_en`` at 0, and each clock gate written as an enable on the clock
that it gates. Both clocks are free inputs in SymbiYosys's multiclock mode, so
any order of clk and pclk edges is allowed. The properties
(``tests/formal/snapshot_properties.vh``) give each snapshot request a tag
in the pclk domain at the edge at which ``snapshot_request`` rises; the
holding register takes the tag of the request when it loads, and whenever
the pclk domain is about to copy the holding register, the two tags must be
equal. So every snapshot that software reads was loaded after its own
request rose. A second load for the same request carries the same tag and
is not seen by the property.
Task ``fresh`` proves this with ``abc pdr`` for free clocks, task
``fresh_ratio`` for clocks with two or three clk edges between consecutive
pclk edges, as at 115 MHz and 50 MHz, and task ``reach`` (``smtbmc yices``,
cover mode) reaches a second completed snapshot at that ratio, in 48 steps,
so the assumptions leave the property something to check. Each task takes
about a second. The proof holds only after one reset of both domains at the
start; a reset of one domain while the other runs is not covered.

``make snapshot-proof-bad`` (``tests/formal/snapshot_proof_bad.sh``) runs
``fresh`` and ``fresh_ratio`` on a copy with survivor 28 as a patch
(``tests/formal/snapshot_acknowledge_toggles.patch``), and both must fail.
``fresh`` fails with a counterexample of 24 steps and ``fresh_ratio`` with
one of 39: the pclk domain completes a snapshot, ``SNAPSHOT`` is written at
the next pclk edge, the request rises while the late acknowledge is still
sampled high, and the copy takes a holding register loaded one clk edge
before the write. Both targets run in ``make ci``. The sign-off's mutant
check reads only the bench, so it still counts survivor 28.

Holding registers and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A holding register must keep its value while the other domain can still take
it, or that domain receives a mixed set. ``make crossing-proof``
(``tests/formal/crossing.sby``) checks this on the register file of the
functional ECO, whose settings holding register is not loaded while
``presetn`` is asserted (``eco/hold_gate_reset.patch``). The copy
(``tests/formal/crossing_model.py``) is written as for the snapshot proof, and
every ``acq_sync`` in it also brings its first stage out on a port, because
the properties read that stage and Yosys does not resolve hierarchical names.

Both resets are low in the first step and ``scan_en`` is 0. After that either
reset can fall in any step, alone or with the other, and can rise once a given
number of rising edges of its own clock have passed in reset, counted at the
register file. The block gives six there, because the minimum length of the
specification (section Clocks, modes and resets) is four cycles at the port
and ``acq_reset_sync`` releases the reset two edges later. Tasks with four
edges allow shorter resets than the block gives. With ``test_mode`` at 1 the
synchronizers are bypassed, and no task covers that case. The clocks are set
in one of three ways:

.. list-table::
   :header-rows: 1

   * - clocks
     - assumption
   * - free
     - any order of clk and pclk edges
   * - ratio
     - two or three clk edges strictly between consecutive pclk edges, as in
       the snapshot proof. A clk edge in the same step as a pclk edge is not
       counted, so one pclk period can span four clk periods, which 115 MHz
       against 50 MHz never gives.
   * - periods
     - clk has a period of 20 time units and pclk one of 46 (8.6956 ns
       against 20 ns at 0.435 ns a unit), and both phases are free. Periods
       of 10 and 23 units give the same ratio, and the finer grid adds the
       phases between their whole units, at which no clk edge meets a pclk
       edge. Between edges only the resets can change, so the model steps
       from each edge to the unit just before the next edge and then onto
       that edge. The ratio and the phase stay fixed through a trace.

The properties are in ``tests/formal/crossing_properties.vh``. Each one
compares the holding register with its value in the step before, whenever the
condition holds in either of the two steps.

.. list-table::
   :header-rows: 1

   * - property
     - holding register
     - condition
   * - ``settings_stable``
     - ``settings_hold``
     - either stage of ``u_settings_request_sync`` holds the request, or
       ``settings_capture`` is 1
   * - ``snapshot_stable``
     - ``snapshot_hold``
     - the first stage of ``u_snapshot_acknowledge_sync`` holds the
       acknowledge, or ``snapshot_done`` is 1

The pclk domain copies ``snapshot_hold`` at an edge with ``snapshot_done``
and ``presetn`` at 1. An acknowledge in the first stage can still end in a
copy, because ``snapshot_request`` can rise at the edge that moves it to the
second stage. An acknowledge left in the second stage after the request has
fallen cannot, because the request rises again only once the second stage
is clear. The register keeps its value in that state as well. Tasks
``snapshot_ratio`` and ``fresh`` also pass, on both register files, with the
second stage added to the condition.

The tasks below use ``abc pdr``, except ``reach``, which uses ``smtbmc
yices`` in cover mode to a depth of 80. The times are those of the runs made
for this revision while a layout was being built on the same machine, and a
range gives two runs. The step at which a task fails changes from run to run,
because ``abc pdr`` does not return the same trace every time.

.. list-table::
   :header-rows: 1

   * - task
     - property
     - clocks
     - resets after the first step
     - ECO's register file
     - frozen register file
   * - ``settings_ratio``
     - ``settings_stable``
     - ratio
     - both, four edges
     - proved in 2 s
     - fails at step 48 or 49 in 3 to 4 s
   * - ``snapshot_ratio``
     - ``snapshot_stable``
     - ratio
     - ``presetn`` only, four edges
     - proved in 16 to 17 s
     - proved in 17 s
   * - ``snapshot_ratio_rst_n``
     - ``snapshot_stable``
     - ratio
     - both, four edges
     - fails at step 58 in 14 s
     - fails at step 51 in 15 s
   * - ``fresh``
     - both
     - free
     - none
     - proved in 28 to 37 s
     - proved in 31 s
   * - ``reach``
     - cover of a ``presetn`` in mid-transfer on each crossing, followed
       by a capture or a completed snapshot
     - ratio
     - ``presetn`` only, four edges
     - both reached, at steps 39 and 62, in 6 s
     - both reached, at steps 39 and 62, in 6 s
   * - ``settings_exact``
     - ``settings_stable``
     - periods
     - both, six edges
     - proved in 5 to 9 s
     - fails at step 82 or 90 in 15 to 18 s
   * - ``snapshot_exact``
     - ``snapshot_stable``
     - periods
     - both, six edges
     - proved in 2 min 16 s to 2 min 46 s
     - proved in 2 min 29 s
   * - ``snapshot_exact_five_edges``
     - ``snapshot_stable``
     - periods
     - both, five edges
     - proved in 1 min 55 s to 2 min 20 s
     - not run
   * - ``snapshot_exact_four_edges``
     - ``snapshot_stable``
     - periods
     - both, four edges
     - fails at step 111 or 126 in 71 to 95 s
     - not run

``make crossing-proof`` runs ``settings_ratio``, ``snapshot_ratio``,
``fresh``, ``reach``, ``settings_exact`` and ``snapshot_exact`` side by side
on at most four processes, and took 2 min 47 s. Of these,
``settings_exact`` and ``snapshot_exact`` model the block as it is, with both
resets free. ``snapshot_ratio_rst_n`` and the two tasks with shorter resets
are not in the target.

With free clocks neither property holds once a reset can come after the
first step, on either register file. A reset is then counted only in edges of
its own clock, and all four edges can pass before the other clock rises once,
so the other domain's synchronizer still holds the request or acknowledge
when the handshake starts again. Task ``fresh`` therefore covers only the
reset at the start.

``snapshot_ratio_rst_n`` fails because the ratio assumption is looser than
the clocks. In its trace of 58 steps on the ECO's register file the clk domain
acknowledges a snapshot at step 44, and ``rst_n`` falls at step 46, at a clk
edge that is also the pclk edge that takes the acknowledge into the first
stage. After four clk edges in reset the clk domain still sees the request,
captures again, and loads ``snapshot_hold`` at step 58, four steps after
``snapshot_done`` rose. The pclk edges of steps 46 and 54 each meet a clk
edge, and three more clk edges lie between them, so that pclk period spans
four clk periods (34.8 ns at 115 MHz). ``snapshot_exact`` proves the same
property with both resets free at the clocks' periods, so the block is
covered.

The proof of ``snapshot_stable`` with ``rst_n`` free needs the release
edges of ``acq_reset_sync``. At the periods it holds with five or six edges
in reset at the register file and fails with four, which a reset of two clk
cycles at the port would give. The minimum of four cycles therefore leaves
one clk cycle of margin. In the trace of 126 steps the clk domain
acknowledges a snapshot, and ``rst_n`` falls at the pclk edge that takes the
acknowledge into the first stage. The reset ends after four clk edges, while
the request is still high, and the clk domain captures a second time for the
same request. That stale acknowledge reaches the second stage at the pclk
edge at which the next request rises, so ``snapshot_done`` is 1 at once, and
the capture for the new request loads ``snapshot_hold`` 0.87 ns before the
pclk edge that copies it.

``make crossing-proof-bad`` (``tests/formal/crossing_proof_bad.sh``) runs
``settings_ratio`` and ``settings_exact`` on the frozen register file, where
both must fail with a counterexample on ``settings_stable``. It took 24 s. In
each trace the pclk domain raises a settings request, and ``presetn`` falls
while a stage of the clk domain's synchronizer holds it. The reset clears the
request and makes the handshake idle, so the hold gate is open at the next
pclk edge, and ``settings_hold`` loads the reset set before the clk domain
has captured it. Both targets run in ``make ci``.
