Tile rebuilt with the bench's SRAM model: first SIGNOFF PASS
============================================================

The tile was rebuilt from synthesis at commit ce514e4 (``make flow-tile``, eight
threads), because its design file now lists the bench's soft-error package, and
signed off in one whole run with ``--record``
(``signoff run signoff/lkup_tile.toml --record``, build/signoff/lkup_tile)::

    SIGNOFF PASS lkup_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

No RTL file of the tile and no flow script that reaches it changed since
tile-route-3, yet the layout came out slightly different (flow's extracted report:
SS setup +99.7 ps against +99.3, FF hold +12.1 ps against +10.6). The cause was not
traced. Two further syntheses of the tile, with and without Yosys's cached merged
library, gave the same netlist as this run.

The first sign-off run on this build failed drc and lvs, because the tile's GDS was
still the one of tile-route-3: ``make flow-top`` builds the tile's views from its
final database but streams the tile's GDS only when it streams the top's. The GDS
was streamed with ``make flow-tile-route`` and the run repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3
     - tile-route-4
     - limit
   * - setup slack, func SS
     - +97.1 ps
     - +97.2 ps
     - 0
   * - hold slack, FF
     - +10.6 ps
     - +12.1 ps
     - 0
   * - setup slack, shift SS
     - +4,555.5 ps
     - +4,552.2 ps
     - 0
   * - clock slew, skew
     - 32.1 ps, 73.2 ps
     - 32.1 ps, 73.4 ps
     - 60 ps slew
   * - static IR drop (estimate)
     - 0.22%
     - 0.22%
     - 0.4%
   * - power at 800 MHz (estimate)
     - 32.4 mW
     - 32.4 mW
     -
   * - cells: logic, placed
     - 12,361, 17,599
     - 12,361, 17,582
     -
   * - mutants, tile draw
     - 22 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0

The DRC check ran its deck on 45 of the die's 221 windows, and 21,107 markers of
14 rules that stock blocks also break were not judged. LVS traced metal and vias to
the cells' pins (the kit has no LVS deck) and took the SRAMs as their LEF pins.
Timing through the SRAMs, power and IR drop rest on the abstract SRAM views and are
estimates.
