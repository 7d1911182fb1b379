Tile rebuilt with the reset-aware assertion and the second repair round
========================================================================

The tile was rebuilt at eight threads (``make flow-tile flow-tile-scan``) for two
changes:

- The bank's read-write assertion now waits for the bank's first reset (commit
  7780761). The top's gate-level simulation had failed all 24 runs because the
  assertion fired before any reset, with the flops started at ones or at random.
  The assertion is left out of synthesis, but the tile's netlist was rewritten, so
  every stage ran again.
- The global route stage repairs a second time after the second global route, with
  the router in incremental mode, and repair_design keeps 20% slew and capacitance
  margins (commit 52255b7). On the tile the second round found 16 endpoints under
  the hold margin and mended them.

The global route script then changed three more times for the top, up to commit
853c7b1, and each time the tile was rebuilt from that stage. The tile's LEF and
three Liberty views came out byte for byte the same each time (same MD5), so the top
was not rebuilt on account of the tile.

Sign-off, on the final tile build
(``signoff run signoff/lkup_tile.toml --record``, build/signoff/lkup_tile)::

    SIGNOFF PASS lkup_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-4
     - tile-route-5
     - limit
   * - setup slack, func SS
     - +97.2 ps
     - +82.0 ps (u_bank0.busy_reg to busy[0])
     - 0
   * - hold slack, FF
     - +12.1 ps
     - +10.0 ps (bank0_req_key[52] to u_bank0.request_key[52]_reg)
     - 0
   * - setup slack, shift SS
     - +4,552.2 ps
     - +4,631.9 ps
     - 0
   * - clock slew (TT), skew
     - 32.1 ps, 73.4 ps
     - 49.4 ps, 57.4 ps
     - 60 ps slew
   * - worst signal slew, SS
     -
     - 0.26 ns, 0 pins over
     - 0.32 ns
   * - static IR drop (estimate)
     - 0.22%
     - 0.21%
     - 0.4%
   * - power at 800 MHz (estimate)
     - 32.4 mW
     - 32.4 mW
     -
   * - cell area, placed cells
     - 2,779 um2, 17,582
     - 2,697 um2, 16,754
     -
   * - utilisation
     - 54.8%
     - 54.4%
     - 52% at the start
   * - coverage, lines and branches
     - 98.9%, 96.6%
     - 98.9%, 96.8%
     - 90%
   * - mutants, tile draw
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0

The tile now has 828 fewer placed cells and 3% less cell area, and 15 ps less
setup slack. The difference lies in the second repair round and the slew margins; which
of the two accounts for it was not measured. The DRC check ran its deck on 45 of
the die's 221 windows, and 20,391 markers of rules that stock blocks also break
were not judged. LVS traced metal and vias to the cells' pins (the kit has no LVS
deck). Timing through the SRAMs, power and IR drop rest on the abstract SRAM views
and are estimates.

Sign-off again with the outline goal
------------------------------------

The outline joined the locked limits as a goal on die_area_um2 (21,450 um2 for the
tile). The tile's final stage became extraction followed by a copy of the extracted
files (commit b859734), and make wrote the same database, netlist and views byte for
byte (the SPEF differs only in its header). The whole sign-off run on this layout at
commit 6a22343 gave::

    SIGNOFF PASS lkup_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with die_area_um2 21,450, setup +82.0 ps and hold +10.0 ps, and the figures of the
recorded run unchanged in runs/signoff.csv.
