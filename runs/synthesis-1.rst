First synthesis and the stash depth
===================================

The first synthesis of both levels sets STASH_DEPTH, which the specification allows
from 4 to 16, to the value that brings the block nearest its planned 178,000 cells.
Both levels were synthesised by ``make flow-tile-synth flow-top-synth`` (Yosys,
LVT flops, LVT and RVT logic, the tiles as black boxes at the top).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesised, STASH_DEPTH 8
     - synthesised, STASH_DEPTH 16
   * - lkup_tile
     - 20,000
     - 13,006
     - 13,006
   * - lkup_top
     - 18,000
     - 35,108
     - 38,233
   * - block (8 tiles and the top)
     - 178,000
     - 139,156
     - 142,281

At about 400 cells an entry the stash cannot close a gap of 39,000 cells, so the
deepest allowed stash comes nearest and STASH_DEPTH is 16. The block is not padded
to reach the estimate. The tile is a third under its estimate, because a bank's
logic is mostly its corrected-word and merge registers (3,179 flops a tile) and
SEC-DED decoders, which came out smaller than planned. The top is twice its
estimate: the 32-entry reorder buffer, the merge-stage delay lines, the 56-bit key
in each of the 16 bank ports, the 16-entry stash, the mover's 32-step walk list and
the two copies of every command and status field in the APB block are all required
by the specification. The count is carried into the placement records, where the
planned sizes are corrected.

The 16-entry stash also moves the fill run: random inserts first fail at 93.1% to
94.5% load over seeds 1 to 20 (``python3 model/fill.py``), against 92.2% to 93.7%
with eight entries.
