Extraction loop and the other RTL timing fixes
==============================================

The pairing unit's extraction loop missed the period by 5.68 ns at
placement (``u_pair.head_score[1][0]`` to ``u_pair.head_score[1][5]``). A
first restructure, comparing every head's guard interval against every
pair timing beside the contest, reached only -2.57 ns, because every wide
fan-out became a chain of weak buffers and every comparator a ripple chain.
Commit e7e442f holds the form that replaced it, although its message
describes the first one:

- The order of pairs in different rows is registered when the final list
  is ready. Both lists are in score order, so a pair of a higher row comes
  first unless its score is lower.
- The guard conflicts between pairs are filled into a table over four
  cycles after the final list, by a K x K^2 comparator array.
- The loop holds only the pair masks and the row heads. A detection is
  chosen in one cycle and its fields are read in the next, one detection
  per cycle as before.

This adds five cycles of report latency. The bench figure went from 7 to 12
cycles at K = 4, and a scratch run at K = 8 read 18 cycles, within 19. The
report fields now load through a clock gate, so ``rpt_ready`` drives one
gate pin. The block-length compare of the input unit and the rounding
constant of the butterfly moved one cycle earlier.

.. list-table::
   :header-rows: 1

   * - path, placed, ideal clocks
     - before
     - after
   * - extraction loop
     - -5.68 ns
     - +1.12 ns
   * - input, into ``block_sf``
     - -1.39 ns
     - +4.96 ns
   * - butterfly sum
     - -1.11 ns
     - +0.72 ns
   * - ``rpt_ready`` into the report fields
     - -2.63 ns
     - +0.90 ns
   * - worst of the design
     - -5.68 ns
     - -0.87 to -1.04 ns

The remaining misses at placement lie in paths that were not changed: the
peak search into the pair insertion, the combine squares, the peak
threshold, the chirp table and the sequencer's block numbers. The flow's
repair after the clock tree closes them to -0.026 ns (run f1).

Weaknesses of the bench
-----------------------

A comparison of the pairing unit against its earlier version on random
traffic, run in a scratch folder, caught two planted faults that every
bench run passes: a guard boundary taken as strictly greater instead of
greater or equal, and a wrong tie order between pairs of equal score. The
bench therefore does not cover the guard boundary or pair ties exactly.
That comparison is not part of the project's tests.

A later variant of the unit, with the row heads and the sweep select taken
straight from flops, was not verified in time and is not committed.
