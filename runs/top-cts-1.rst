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
That port has no functional use, but the report shows the real cause::

     1   69.1   27.3   31.9 1248.3 v input16425/Y (BUFx16f_ASAP7_75t_SL)
                993.3  329.2 1577.5 v u_tile_s0/scan_in[2] (lkup_tile)

The port buffer drives 400 um of wire alone, and the transition at the tile pin is
993 ps at SS. The tile's Liberty view gives its input pins no maximum transition,
so repair_design, which checks slew at the load pins, leaves the wire unbuffered,
and the same holds for the other scan inputs (scan_in[14] to u_tile_s3 reads
971 ps). The fix is a wire length bound on repair_design at detailed placement and
global routing, which splits such wires whatever the load's view says. It changes
scripts that the tile shares, so it goes in with the next rebuild of both levels
and has not run yet.
