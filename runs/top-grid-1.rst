Top grid sized for the tiles' current
=====================================

Sign-off of top-route-3 failed static IR drop on both rails::

    ir  drop/VDD  3.03% (at most 1.6)   worst at u_tile_s2
    ir  drop/VSS  2.82% (at most 1.6)

The grid had been sized for the top's own 4.3 mW. Sign-off now counts each tile at
its recorded 32.4 mW, 264 mW in all, and the tiles draw 97% of it. The voltage and
current files of that run show where the drop builds up. The drop map
(lkup_top_ir_vdd_route3.png, made by scripts/ir_map.py from the VDD voltage file,
full red at 3.2%) shows the spine's cells within 0.33% and every tile's node between
2.4 and 3.0%. The analysis puts a tile's current into each of its M6 straps at the
tile's centre. With the M8 straps at a 10.8 um pitch, only every second tile strap
had an M8 strap and via stacks over it. The stacks had one V6 and one V7 cut
(16.4 ohm), and the one next to a tile's centre carried 0.89 mA, so the stack alone
dropped about 15 mV of the 21 mV. The M9 straps carried up to 5.2 mA beside the feed
points.

Each candidate was tried on the grid stage of the top (the floorplan of top-route-3
through flow/top/pdn.tcl), with OpenROAD's analyze_power_grid, sign-off's layer
resistances and feed points, and the tiles' recorded power. The top's own cells were
left out, so these figures are about 0.05% low. They rest on the abstract SRAM
models and are estimates.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - top-route-3 (M8 10.8 um pitch, one cut a stack, M9 1.6 um)
     - 3.03%
     - 2.82% (sign-off)
   * - M8 5.4 um pitch
     - 1.57%
     - 1.48%
   * - three cuts a stack
     - 2.39%
     - 2.24%
   * - both
     - 1.26%
     - 1.18%
   * - both, stacks every 0.96 um
     - 1.09%
     - 1.04%
   * - both, M9 3.0 um wide (taken)
     - 1.12%
     - 1.05%

The M8 straps now lie over every tile M6 strap of their net (5.4 um pitch a rail,
1.1 um apart), each stack has three V6 and three V7 cuts 78 nm apart, and the M9
straps are 3.0 um wide (commit b859734). Denser stacks gave 0.03% more than the wider
M9 straps but would block twice as many of the top's M7 tracks, so they were not
taken. M7 carries no straps, and the stacks stand on the top's own M7 tracks as
before. The sizes are derived in the specification's section Layers and power. The
new grid's DRC and its drop with the routed top are measured in the next top build.
