Tile to GDS and the first whole sign-off run
============================================

The tile was taken from placement through chain stitching, clock tree, global and
detailed routing, fill and GDS, and ``signoff run signoff/lkup_tile.toml`` was run
on it once in full. The layout comes from the flow of commit dbfbc6f before two
later edits in that commit (flow/cts.tcl and flow/global_route.tcl: the scan enable
left free for repair at global routing, and the HB delay cells allowed in both
stages), which this run did not have. They ran in tile-route-2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS / TNS (ps)
     - setup WNS FF (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cell area (um2)
     - time
   * - detailed placement
     - +84.4 / 0
     -
     - +8.7 / -
     -
     -
     - 2,375
     - 29 s
   * - clock tree
     - +26.7 / 0
     - +158.0
     - +33.8 / +10.8
     -
     -
     - 2,771
     - 55 s
   * - global route
     - +35.0 / 0
     - +165.3
     - +38.2 / +13.8
     - 0 (14.4% used)
     -
     - 2,777
     - 109 s
   * - detailed route
     -
     -
     -
     -
     - 5,544 after the first pass, 0 at the end
     -
     - 1,116 s, 10.8 GB
   * - sign-off, extracted
     - +56.4 / 0
     - +181.2
     - +34.6 / +11.3
     -
     - 0 router markers
     - 2,700
     -

Sign-off (build/signoff/lkup_tile_full) passed 24 checks: design, bench, coverage
(98.9% of the tile's lines), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
sdc, constrained and exceptions, with frozen, antenna (no rules in the kit), rebuilt,
levels, goals and faults not applicable. Its figures: 16,894 placed cells (1.1%
SLVT, 2,679 hold cells), 54.5% utilisation, 32.4 mW on the workload at TT of which
31.9 mW is the SRAMs' (an estimate on the abstract SRAM models), static IR drop
0.205% on VDD and 0.210% on VSS against the tile's 0.4%, clock skew 79 ps,
latency 258 ps. Four items failed and stand in signoff/pending::

    FAIL  electrical   slew/func/FF 18 pins over; worst clone1339/A 0.3318 ns (at most 0.32)
    FAIL  clocks       slew/func/TT 129.86 ps (at most 60), u_bank0.busy_reg/CLK; 2 of 3179 pins over
    FAIL  mutants      all 73.333 % (at least 85), 22 of 30 caught
    ERROR record       runs/signoff.csv has no row for lkup_tile

The FF slew misses sit on the scan-enable tree, which was held at 0 by case
analysis when global routing repaired the design; the edit above frees it. The two
busy flops are the only free-running registers at the pin edge and share one sparse
leaf across the tile; that is not fixed yet. Six of the eight surviving mutants
change which bit a SEC-DED decoder corrects at a position that the four fixed
injection bits cannot reach from any port, and two hold the request gate that is
closed during initialisation, which the top never uses. The figures were not
recorded, because a recorded run must come from the final layout.

``scripts/scan_shift.py`` (make flow-tile-scan) shifted 96 random bits through each
of the four chains of the routed netlist in Icarus (795, 795, 794 and 795 flops)
with no error, and a wrong chain length fails with 54 errors.
