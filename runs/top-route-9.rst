top-route-9: the top on the mended RTL, with scan_en timed in shift mode
========================================================================

The first top layout of the RTL with the APB crossing copy (commit 0a0f3e6) and the
mover's tried banks (commits 5259c84, 9ba93fe), on the tile of tile-route-6, with
scan_en free in the repair stages (commit 84d50d3). ``make flow-top`` at twelve
threads from an empty top folder.

Synthesis gives 39,307 cells where top-route-8's RTL gave 38,824: the crossing copy
of the command fields (118 pclk flops and their clock gate), the core's settle
counter, and the mover's tried set and held thresholds.

The first attempt, and why it was stopped
-----------------------------------------

The first attempt (commit 375fcbd) ran to its clock-tree stage, whose setup repair
with scan_en free worked on the wrong paths::

   [INFO RSZ-0094] Found 633 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -896.252 |   -12887.3 |  -313675.7 |    633 | u_apb.status_fill\[47\]_reg/SE
       final |       0 |     182 |      113 |     63 |     0 |    +0.0% | -349.530 |   -12340.5 |  -168268.7 |    633 | u_apb.status_fill\[47\]_reg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   cts slow: setup WNS -26.7 ps TNS -71.5 ps, hold WNS 13.9 ps TNS 0.0 ps

The 633 endpoints are the SE pins of the pclk flops. The functional constraints
bound every clk-to-pclk path as a crossing of one core period (1,250 ps), and
scan_en, whose input delay is given on clk, reaches those pins through a buffer chain
of about 1.6 ns. The repair spent itself there and left slot1_entry[5]_reg to the
bank 7 launch gate's enable at -26.7 ps, a path that earlier builds closed in this
stage (release-2: +29.6 ps). In shift mode those pins have a shift period.
free_scan_enable now gives the scan_en-to-pclk paths a bound of one shift period
(commit 1581817); a probe on that attempt's clock-tree database then read +8,336 ps
on them. The change to flow/read_constraints.tcl reran every stage from global
placement, the tile's too; the tile came out byte for byte as signed off in
tile-route-6 (GDS, netlist, DEF, views; the SPEF differs in its date line only).

This attempt (commit 1581817)
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup at SS (ps)
     - hold (ps)
   * - global placement
     - 1,357
     -
     -
   * - detailed placement
     - 279
     - +100.8 (ideal clocks)
     - +14.6 (ideal clocks)
   * - clock tree
     - 215
     - +31.6
     - +13.7 (SS), +11.7 (FF)
   * - global route
     - 1,129
     - +30.5
     - +15.3 (SS), +15.0 (FF)
   * - detailed route
     - 7,654
     -
     - 0 violations
   * - extraction
     - 138
     - -22.3 (TNS -403.9)
     - -16.4 (SS), -23.5 (FF, TNS -175.7)
   * - post-route repair
     - 156
     - +5.4
     - +5.1; 31 hold cells, 45 cells new or resized, 89 nets to route again

The clock-tree stage found 13 setup endpoints (worst -25.3 ps, the bank 7 launch
gate's enable) and closed them, and inserted 1,932 hold buffers for 3,905 endpoints.

Global route ended with no overflow on any layer (M2 31.4% used, M4 24.0%) and
1,045,279 um of wire; its two repair rounds inserted 597 and then 82 hold buffers.

scan_en in shift mode, on the global-route database (a probe with the shift
constraints and global-route parasitics, one session at SS and one at FF, not part
of the flow): the least setup slack from scan_en is +769.0 ps at SS, at u_tile_n3's
scan_en pin (arrival 8,478 ps against 9,247 ps, the tile's view asking 1,002.6 ps of
setup); the least hold slack is +75.6 ps at FF on the clk flops
(g_bank[0].u_bank_port.mover_inject[3]_reg/SE) and +68.1 ps on the pclk flops
(prdata[9]_reg/SE). The worst hold slack of the whole mode there is +15.0 ps at FF.

Detailed route: 24,178 violations after the first pass, then 4,123, 3,105, 100, 5 and
5, and 0 after the router's sixth iteration (a stubborn-tiles pass), in 2 h 8 min
(release-2: 22,782, 4,249, 2,987, then 0, in 2 h 28 min).

The extracted slack is worse than release-2's on the earlier RTL (-22.3 against
-10.1 ps setup, -23.5 against -8.1 ps hold at FF); the paths were not compared. The
post-route repair split one far clock pin, trimmed the port registers' clock flavours
in three rounds (73, then 72, then 21 of 300 registers outside 45 ps of the mean,
worst 60.2, 53.6 and 45.5 ps), and added 22 HB1xp67 hold cells on the mover's
response and merge registers among its 31.

Where the run stopped
---------------------

The repair route's first attempt routed the changed nets with every other net held;
its check then read::

   route_check: 93 violations between routed or rewired nets and others, 75 of those others, 0 among routed nets alone; 16 on one routed net alone and 712 among nets that kept their wires, not judged

(corner spacing on M2 and M3, most at x 600 to 693 um). In a second working session
``make flow-top`` resumed there at commit 670a295. Each attempt took about 14 minutes
of routing and 7 of checking at twelve threads; the checks read:

.. list-table::
   :header-rows: 1

   * - attempt
     - violations between routed or rewired nets and others
     - other nets named
   * - 1
     - 93
     - 75
   * - 2
     - 33
     - 29
   * - 3
     - 7
     - 7
   * - 4
     - 4
     - 3

net12670 was named in every check from the first on: corner spacing in the first, then
an M3 end-of-line keep-out marker against net11526 at 319.194 171.581 um. The run was
stopped during attempt 5, and two changes followed:

- commit 697823d: a net that more than one check names loses its wire and is routed
  again with the changed nets, rather than being held again;
- commit ad4f81c: the marker above has no area (its box is 319.194, 171.581 to 319.212,
  171.581 um, a line), the router counted 0 violations after each attempt, and the
  post-route database has the same kind among the full route's own nets (between
  _08171_ and net12912 at 318.006 171.581 um). The check now prints and counts a marker
  of no area among routed nets alone and does not judge it; markers with area, and any
  marker against a held net, are judged as before. Sign-off's DRC judges the GDS.

The repair route was then resumed by hand from attempt 3, with the retry list as it
stood after the second check (its first 104 names; no net had been named twice by then,
so this is what the changed script would have done from the start). Attempt 3's check
read 7 violations against other nets (6 nets) and one marker of no area among routed
nets; attempt 4's read 3 against other nets (2 nets), none among routed nets alone, and
one of no area. Attempt 5 was running when the machine stopped; the build folder was not
kept. Nothing after the repair route ran on this layout: the final extraction and swap,
the scan shift, the hand-off views, the sign-off, flat timing, and the ECO revision.
The next layout of the same RTL is run top-route-10, from an empty folder.
