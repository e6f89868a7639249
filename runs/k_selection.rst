Trial synthesis and the choice of K
===================================

``CANDIDATES`` (K) sets both the length of the top-K list and the number of
pair evaluators, so the pairing unit grows with K squared. It was to be set
from 4 to 16 at the first synthesis, to the value whose cell count lies
nearest the planned 31,000 cells.

The RTL of commit 39bd11d was synthesized by the flow's synthesis
(``flow/config.mk``, ABC area script, slow-corner Liberty of the run-time
kit) with ``VERILOG_TOP_PARAMS`` set to each K, in ``build/ksel/kK``. Logic
cells leave out buffers and tie cells, and the standard-cell area leaves out
the nine macros (1,001,871 um2).

.. list-table::
   :header-rows: 1

   * - K
     - all cells
     - buffers
     - logic cells
     - flops and latches
     - standard-cell area (um2)
   * - 4
     - 45,696
     - 8,736
     - 36,958
     - 5,613
     - 646,230
   * - 6
     - 88,906
     - 46,108
     - 42,796
     - 6,382
     - 1,175,070
   * - 8
     - 106,697
     - 55,465
     - 51,230
     - 7,388
     - 1,448,797

K = 4 lies nearest 31,000 and was chosen. Even there the engine is about
19% above the planned cell count. The buffer count rises much faster with K
than the logic does, and was not broken down by unit in this run.

The reference model gives the same reports for every committed case at
K = 4 as at K = 8, since no case has more than four candidates that pass the
threshold in one spectrum. The three-transmitter case still yields nine
detections at K = 4, more than K, so it still shows that extraction does not
stop after K.
