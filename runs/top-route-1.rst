Top rebuilt on the routed tile, stopped before detailed routing
================================================================

The top was rebuilt from synthesis at commit abd2fed (``make flow-top``, eight
threads) on the views of tile-route-3, with the 200 um wire bound in repair. Global
routing had no overflow, but setup got worse from stage to stage, and the run was
stopped once global routing had shown where. It reached no detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - notes
   * - global placement
     - -15.6
     - -31.2
     -
     - 1,274 s
   * - detailed placement
     - -36.8
     - -73.6
     - +14.9 (SS)
     - key0_ready from the core reset synchroniser
   * - clock tree
     - -41.6
     - -71.0
     - +7.0
     - 2,821 hold buffers, 209 s
   * - global route
     - -121.3
     - -3,231.7
     - +5.5
     - 0 overflow, 15.2% used, 958 s

Two groups of paths failed, and nothing else within the 30 worst endpoints::

    -121.3   4  463.7  scan_in[0]   u_tile_s0/scan_in[2]
     -71.2  11   48.5  res1_ready   res1_data[27]_reg/D
     -65.9   8   43.8  res1_ready   u_reorder.g_stage[1].u_stage_gate.u_icg/ENA

The wire bound did split the scan input wire, but the path stays long. The first
element of chain 0 was a tile chain, whose scan input sits on the tile's north edge
460 um from the port and is timed against the tile's clock. That clock is balanced
early by the tile's insertion delay, so the path had about 230 ps for the whole
wire. The stitch script now starts every chain on a flop of the level itself where
the chain has one, so the port drives a nearby spine flop, and that flop drives
the tile with a whole cycle.

The result port registers took res1_ready through the shift arithmetic of the skid
stage (eleven levels), and hold repair for the later-clocked skid registers put a
115 ps hold buffer on the shared input net. A register dump of the global route
database read clk arrivals from 662 to 840 ps at SS over the top's flops (mean
727 ps), with the result port registers at 703 ps and the reorder skid registers at
801 ps. The skid stage of lkup_reorder now forms the next contents for none, one
and two results taken without the ready inputs, which only select among them. A
Yosys equivalence run proved the new module equal to the old one.

The key0_ready miss at detailed placement (the reset synchroniser at the south pins
gates the ready port at the west edge, 690 ps of path) was repaired by the clock
tree stage and did not return.
