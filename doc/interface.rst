Chirp acquisition engine interface
==================================

The engine has a sample stream in, a report stream out, and an APB slave for
its settings and statistics. The sample and report streams are in the clk
domain and the APB slave is in the pclk domain. The data path and its
arithmetic are given in the specification (``doc/spec.rst``).

Ports
-----

Every input is captured by a flop and every output is driven by a flop, so no
path runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - engine clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - clk domain reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     -
     - south
     - pclk domain reset, asynchronous, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - west
     - the engine takes the offered sample
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - clk
     - west
     - in-phase and quadrature parts, signed
   * - ``smp_chan``
     - in
     - 3
     - clk
     - west
     - channel of the sample
   * - ``smp_last``
     - in
     - 1
     - clk
     - west
     - last sample of a block
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - east
     - a report is offered
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - east
     - the receiver takes the offered report
   * - ``rpt_chan``
     - out
     - 3
     - clk
     - east
     - channel
   * - ``rpt_timing``
     - out
     - 10
     - clk
     - east
     - timing in half bins, unsigned, 0 to 2N-1
   * - ``rpt_doppler``
     - out
     - 10
     - clk
     - east
     - Doppler in half bins, signed
   * - ``rpt_score``
     - out
     - 17
     - clk
     - east
     - sum of the up-chirp and down-chirp scores
   * - ``rpt_symbol``
     - out
     - 16
     - clk
     - east
     - block number of the channel
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - south
     - transfer complete, transfer error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - scan shift enable, reset synchronizer bypass; 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk (0 to 6), pclk (7)
     - south
     - scan chains; ``scan_out`` is 0 in the RTL

Sample stream
-------------

A sample is transferred on each rising edge of ``clk`` at which ``smp_valid``
and ``smp_ready`` are both 1. The source may change or withdraw an offer at
any time. ``smp_ready`` is 0 while ``rst_n`` is asserted, until the first set
of settings has arrived after ``rst_n``, and while both raw buffers hold
complete blocks. While the other raw buffer holds a complete block,
``smp_ready`` is also 0 in single cycles, each after a cycle at 1, once the
filling block holds N - 1 samples and until the cycle after its N-th sample.
``smp_ready`` rises within about 100 ns after ``rst_n`` ends, or after the
later of the two resets ends when both were asserted. While the engine is disabled (``CONTROL.enable`` at 0) it
takes samples and discards their blocks. Block boundaries and the rules for
a complete block are given in the specification (Data path, Blocks).

Report stream
-------------

A report is transferred on each rising edge of ``clk`` at which ``rpt_valid``
and ``rpt_ready`` are both 1. Once ``rpt_valid`` is 1 it stays 1, and every
report field stays unchanged, until the report is transferred. Reports leave
in the order of the specification (Extraction), spectrum after spectrum in
processing order. None is dropped. ``rpt_valid`` is 0 while ``rst_n`` is
asserted.

APB slave
---------

The slave follows APB with no wait state. The address, direction and write
data are captured in the setup phase (``apb_psel`` at 1, ``apb_penable`` at
0), and ``apb_pready`` and ``apb_prdata`` come from flops in the access phase.
A write takes effect at the end of its access phase. The slave leaves reset
two ``pclk`` cycles after ``presetn`` rises, and ``apb_pready`` is 0 until
then. An access phase that the slave sees without a setup phase before it,
as when the setup phase fell in the reset, starts the transfer and completes
it one cycle later. An access begun in the first cycle after ``presetn``
rises therefore completes at most three cycles after its first access phase.

``apb_pslverr`` is 1 on an access to an address that is not in the map, and
on a write to a read-only register. Such a write changes nothing and such a
read returns 0.

Registers
---------

Addresses are byte addresses. Fields not listed read 0 and ignore writes. A
write of a value outside a field's range stores the nearest value in range.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x434141, [7:0] ``K``
     - 0x43414104 at K = 4
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] enable, [15:8] channel mask
     - 0x0000FF00
   * - 0x008
     - ``SPREAD``
     - RW
     - [3:0] ``SF``, 7 to 9
     - 9
   * - 0x00C
     - ``SYMBOLS``
     - RW
     - [3:0] ``M``, 2 to 8
     - 8
   * - 0x010
     - ``WINDOW``
     - RW
     - [6:0] ``W``, Doppler half-width in bins
     - 16
   * - 0x014
     - ``GUARD``
     - RW
     - [7:0] ``G``, timing guard in bins
     - 2
   * - 0x018
     - ``THRESHOLD``
     - RW
     - [7:0] ``T``, factor over the mean bin in sixteenths
     - 64
   * - 0x01C
     - ``POWER_SHIFT``
     - RW
     - [5:0] ``P``
     - 28
   * - 0x020
     - ``STATUS``
     - RO
     - [0] settings transfer pending, [1] snapshot pending, [2] clk domain
       configured
     - 0x1
   * - 0x024
     - ``SNAPSHOT``
     - WO
     - a write of any value requests a snapshot of the statistics
     - 0
   * - 0x028
     - ``STAT_ELAPSED``
     - RO
     - [31:0] clk edges after the second one at which ``rst_n`` is high
     - 0
   * - 0x02C
     - ``STAT_BUSY``
     - RO
     - [31:0] clk cycles from the take of a block to the end of its
       down-chirp spectrum, waits for queue room included
     - 0
   * - 0x030
     - ``STAT_SPECTRUM``
     - RO
     - [11:0] longest spectrum in cycles, [23:16] longest report latency in
       cycles, both saturating
     - 0
   * - 0x034
     - ``STAT_BLOCKS``
     - RO
     - [15:0] complete blocks, [31:16] discarded blocks, both wrapping,
       each counted two clk cycles after the block's last sample is
       transferred
     - 0
   * - 0x038
     - ``STAT_REPORTS``
     - RO
     - [15:0] reports transferred, wrapping
     - 0

``WINDOW`` is used as ``min(W, N/4 - 1)``, so that at most one root of a
pair can lie in the window. ``SNAPSHOT`` reads as 0 and a read of it is no
error.

A spectrum is counted in ``STAT_SPECTRUM`` from the first cycle of its
dechirp pass to the cycle in which its final list has been stored, both
included. A down-chirp spectrum that waits for room in the report queue
counts its wait, so the limit of 3,600 cycles applies while ``rpt_ready``
stays 1. The report latency is counted as the specification gives it
(Processing order and cycle budget) for the first ``K`` reports of a
spectrum, and only for a report before which ``rpt_ready`` was 1 in every
cycle from the last bin of its spectrum. A report of an earlier spectrum
that is still queued is not counted. The statistics counters are cleared by
``rst_n``. The pclk copies read 0 after ``presetn`` until the next
snapshot.

Settings transfer
-----------------

The registers of the pclk domain are the master copy of the settings. A
write to ``CONTROL`` to ``POWER_SHIFT`` marks the set as changed, and the
whole set is sent to the clk domain when its handshake is idle. The set is
also sent whenever the clk domain reports that it holds no settings, which is
the case after ``rst_n`` and until the first set arrives. ``STATUS[0]`` is 1
from a write until the transfer that carries it has completed. The re-send
after ``rst_n`` does not set ``STATUS[0]``. Settings reach
the clk domain within about 200 ns of the write that changed them.

The clk domain applies a set as follows. ``SPREAD`` is taken at the first
sample of each block and ``CONTROL`` at its last sample. The other settings
are taken when the processing of a block starts.

Snapshot
--------

A write to ``SNAPSHOT`` sets ``STATUS[1]``. When the handshake is idle the
clk domain copies ``STAT_ELAPSED`` to ``STAT_REPORTS`` at one clock edge into
a holding register, and the pclk domain copies that register into the
readable statistics and clears ``STATUS[1]``. A write while a snapshot is
pending is merged with it.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write while a settings transfer is in flight
     - the transfer completes with the set it started with, and a second
       transfer carries the new set; no write is lost
   * - several writes before a transfer starts
     - one transfer carries the latest value of every register
   * - ``SNAPSHOT`` written while a snapshot is pending
     - merged into the pending snapshot
   * - two blocks complete close together
     - blocks are processed in the order in which their last samples were
       transferred
   * - both raw buffers hold complete blocks
     - ``smp_ready`` is 0 until the older block's buffer is free
   * - report queue full
     - extraction pauses, and the next down-chirp magnitude pass waits until
       ``K`` entries are free and nothing is waiting; no report is lost
   * - back-pressure on both streams
     - the engine stops once the report queue is full, then ``smp_ready``
       falls once both raw buffers are full; traffic resumes in order when
       ``rpt_ready`` returns
   * - ``SPREAD`` changed while a block is arriving
     - the block keeps the spreading factor of its first sample
   * - a block whose spreading factor differs from its channel's sums
     - the channel's sums restart and its previous down list is cleared

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - every clk flop is reset: raw buffers free, counts and lists empty,
       report queue empty, statistics cleared. ``smp_ready`` and
       ``rpt_valid`` are 0. The first sample transferred after the settings
       arrive starts a new block, so the rest of a block that was arriving
       is discarded with its ``smp_last``. Registers keep their values, and
       ``STATUS[2]`` reads 0 from two pclk cycles after ``rst_n`` falls
       until two pclk cycles after the re-sent set has arrived.
   * - ``presetn`` alone
     - every register returns to its reset value, and that set is sent to
       the clk domain, so the engine is disabled. A transfer in flight either
       completes or is repeated. ``apb_pready`` is 0 during the reset.
   * - both together
     - both of the above
   * - ``rst_n`` during a settings transfer
     - the clk domain captures the held set again after the reset
   * - ``presetn`` during a settings transfer
     - the clk domain receives either the earlier set whole or none of it,
       then the reset set
   * - ``rst_n`` during a snapshot
     - the snapshot completes, with the counters of one clk edge before the
       reset or after it
   * - access in the first ``pclk`` cycle after ``presetn`` ends
     - completes with the normal outcome, at most three cycles after its
       first access phase

The minimum length of ``rst_n`` is 4 clk cycles and that of ``presetn`` is 4
pclk cycles. Either reset may be asserted at any time, in any state.
