Top placement, first run
========================

``make flow-top`` placed the top on the placed tile's views (abstract LEF and one
Liberty model a corner, each written in its own session from the tile SDC without a
driving cell). It took about 23 minutes: synthesis 65 s, floorplan 10 s, power grid
141 s, scan swap 7 s, global placement 983 s and detailed placement 165 s, at most
3.4 GB of memory.

.. image:: lkup_top_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 702.16 x 353.16 um, spine 80.6 um, channels 10.008 um
   * - logic cells, placed
     - 41,030 (22,575 RVT, 18,455 LVT, no SLVT)
   * - taps and end caps
     - 10,288
   * - cells in the spine and channel rows
     - 13.1% of the rows
   * - setup WNS, TNS at SS
     - +19.0 ps, 0
   * - hold at SS
     - +14.9 ps

Worst paths from ``detail_place.paths``::

    slack  levels  wire_um  startpoint                               endpoint
     19.0       7    535.6  u_core_reset_sync.second_stage_reg/QN    key0_ready
     48.8       9    518.3  u_core_reset_sync.second_stage_reg/QN    res1_valid
    111.0      12    776.7  u_tile_n3/busy[1]                        u_key_port.ready_q_reg/D
    121.4       8     63.8  res0_ready                               res0_data[4]_reg/D
    209.0      13    530.0  u_tile_n3/busy[1]                        slot1_entry[0] (grant register)
    273.0      11     64.0  queue -> matcher                         slot1_entry[0] (grant register)

The matcher loop has about 200 ps in hand: the tile's clock to busy is 142 ps,
the 530 um of spine wire with four buffers 316 ps and nine matcher gates 512 ps.
The worst paths are the keyN_ready and resN_valid outputs, which are gated by the
core reset synchroniser at the south middle channel, 530 um from the west and east
pins. If routing takes those 19 ps, the fix is a copy of the synchronised reset near
each edge.

The placed count, 41,030, is more than twice the estimate of 18,000 at the top; the
reasons are in the first synthesis record. The block places 147,638 logic cells
(8 x 13,326 + 41,030) and 179,126 counting taps and end caps, against the planned
178,000. Not yet done: IR analysis and strap sizing, chain stitching, clock tree,
routing, and hold at the fast corner.
