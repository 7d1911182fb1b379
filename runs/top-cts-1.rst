Top clock tree, first run
=========================

The top was rebuilt on the routed tile's views (LEF and one Liberty view a corner,
each written in its own session without a driving cell, with the tile's clock
insertion delay of at least 198 ps in the SS view) and taken through stitching and
the clock tree, at three threads. The run was stopped during repair at global
routing, so there is no routed top yet.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - global placement
     - setup WNS +31.8 ps
     - 1,366 s
   * - stitching
     - 16 chains, 15 on clk with 1,621 to 2,934 flops (each tile chain is one
       795-flop element), one on pclk with 494 flops
     -
   * - detailed placement
     - setup WNS +12.9 ps, hold +14.9 ps at SS
     - 217 s
   * - clock tree
     - SS setup -6.1 ps (TNS -6.1 ps), FF hold +11.0 ps, 1,801 hold buffers,
       register latency about 670 ps at SS
     - 202 s
   * - global route, first pass
     - no overflow (M2 32%, M4 23%, M7 0.7% used)
     -

The one setup miss after the tree is scan_in[0] to u_tile_s0/scan_in[2], 400 um of
unbuffered wire timed against the functional SDC's 500 ps budget for the scan port.
That port has no functional use, and a buffer on it at the repair after the tree is
the expected fix.
