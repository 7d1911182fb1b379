Runs
====

One row for each run that decided something. Slack is at the SS corner (0.63 V,
100 C) with 5% derates and 38 ps setup and 8 ps hold uncertainty, ideal clocks and
placement parasitics, unless the record says otherwise. SRAM timing comes from the
typical-only fakeram views with a 10% derate, so every slack that crosses an SRAM
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - 13abad5
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 2,007 (tile), 6,085 (top)
     - synthesis-1.rst
   * - tile-place-1
     - 5ad6551
     - lkup_tile
     - detailed placement
     - +178.3
     - 0
     - +12.3
     - not run
     - not run
     - 2,296
     - tile-place-1.rst
   * - top-place-1
     - 5ad6551
     - lkup_top
     - detailed placement
     - +19.0
     - 0
     - +14.9
     - not run
     - not run
     - 7,237
     - top-place-1.rst

   * - tile-route-1
     - dbfbc6f (before two edits, see the record)
     - lkup_tile
     - GDS and sign-off
     - +56.4 (SS, extracted)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,700
     - tile-route-1.rst
   * - top-cts-1
     - dbfbc6f
     - lkup_top
     - clock tree, first global route pass
     - -6.1 (SS)
     - -6.1
     - +11.0 (FF)
     - 0
     - not run
     -
     - top-cts-1.rst

   * - tile-route-2
     - 67271f3
     - lkup_tile
     - GDS, clock and electrical sign-off checks
     - +99.3 (SS, extracted)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - not read
     - tile-route-2.rst

   * - tile-route-3
     - abd2fed
     - lkup_tile
     - GDS and whole sign-off, recorded
     - +97.1 (SS, sign-off)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 2,781
     - tile-route-3.rst

   * - top-route-1
     - abd2fed
     - lkup_top
     - global route, stopped
     - -121.3 (SS)
     - -3,231.7
     - +5.5 (FF)
     - 0
     - not run
     -
     - top-route-1.rst

   * - tile-route-4
     - ce514e4
     - lkup_tile
     - GDS, SIGNOFF PASS, recorded
     - +97.2 (SS, sign-off)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 2,779
     - tile-route-4.rst

   * - top-route-2
     - ce514e4
     - lkup_top
     - GDS, whole sign-off (FAIL, 8 checks)
     - -52.1 (SS, sign-off)
     - -841.9
     - -24.1 (FF)
     - 0
     - 0
     - 8,148
     - top-route-2.rst

   * - tile-route-5
     - 853c7b1
     - lkup_tile
     - GDS, SIGNOFF PASS, recorded
     - +82.0 (SS, sign-off)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,697
     - tile-route-5.rst

   * - top-route-3
     - 8be2772
     - lkup_top
     - GDS, whole sign-off (FAIL)
     - -3.0 (SS, sign-off)
     - -3.0
     - -8.1 (FF)
     - 0
     - 0
     - 8,209
     - top-route-3.rst

   * - top-grid-1
     - b859734
     - lkup_top
     - power grid only, IR analysis of six grids
     -
     -
     -
     -
     -
     -
     - top-grid-1.rst

   * - top-place-2
     - 6a22343
     - lkup_top
     - global placement of top-route-3's database on tile-route-4's views
     - +25.1 (placement)
     - 0
     -
     -
     -
     -
     - top-route-4.rst

   * - top-eco-1
     - 80a3222
     - lkup_top_eco
     - ECO trials on top-route-3, whole sign-off of trial A stopped in DRC
     - -46.8 (SS, sign-off, trial A)
     -
     - -8.1 (FF)
     - 0
     - 30 (routing check)
     -
     - top-eco-1.rst

   * - post-route-1
     - 8b6c2ab
     - lkup_top
     - post-route repair on top-route-3, stopped in the second routing pass (out of memory)
     - +15.7 (SS, old parasitics)
     -
     - +6.0 (FF, old parasitics)
     -
     - 1,508 (router, after its first pass)
     -
     - top-route-4.rst

   * - top-route-4a
     - b859734
     - lkup_top
     - global route, stopped (GRT-0116 over u_tile_s1)
     - +34.9 (placement)
     -
     -
     - congested
     -
     -
     - top-route-4.rst

   * - top-route-4b
     - 61ad2c9
     - lkup_top
     - detailed route, stopped at once (DRT-0222)
     - +40.1 (global route)
     - 0
     - +15.0 (FF)
     - 0
     -
     -
     - top-route-4.rst

   * - top-route-4
     - 4946f48
     - lkup_top
     - routed and extracted, no sign-off
     - -28.5 (SS, extracted)
     - -83.0
     - +0.4 (FF)
     - 0
     - 0 (router)
     -
     - top-route-4.rst

   * - post-route-2
     - 843be49
     - lkup_top
     - post-route repair on top-route-4's extracted database (with fill), stopped after the first routing pass
     - +8.2 (SS, old parasitics)
     -
     - +5.3 (FF, old parasitics)
     -
     - 2,121 (router, after its first pass; the fill's)
     -
     - top-route-5.rst

   * - top-route-5a
     - 843be49
     - lkup_top
     - detailed route, lost with its machine
     - +9.8 (global route)
     - 0
     - +15.0 (FF)
     - 0
     -
     -
     - top-route-5.rst

   * - post-route-3
     - aecf81f
     - lkup_tile
     - post-route repair with a 12 ps hold margin on tile-route-5's routed database, stopped in the second routing pass
     - +83.2
     -
     - +12.0 (SS and FF)
     -
     - 126 (router, after its first pass)
     -
     - top-route-5.rst

   * - post-route-3b
     - 63d5366
     - lkup_tile
     - repair by flavour with a 200 ps slew limit and a 12 ps hold margin, stopped before routing (a first try crashed on a freed path)
     - +86.5
     -
     - +12.0
     -
     -
     -
     - top-route-5.rst

   * - post-route-4
     - 63d5366
     - lkup_tile
     - post-route repair by flavour with the stage's margins, to the final files, nothing changed
     - +83.2
     - 0
     - +9.9 (FF)
     -
     -
     -
     - top-route-5.rst

   * - top-route-5
     - 63d5366
     - lkup_top
     - detailed route, stopped by hand in its second pass (too slow to end in the time left)
     - +9.8 (global route)
     - 0
     - +15.0 (FF)
     - 0
     - 29,649 (router, after its first pass)
     -
     - top-route-5.rst

   * - top-place-3
     - ebdcbd1
     - lkup_top
     - global placement of top-route-5's scan database at a density of 0.45 (settings copied outside the repository)
     - +62.9
     - 0
     -
     -
     -
     -
     - top-route-5.rst

   * - top-route-6
     - 2846607
     - lkup_top
     - placement density 0.45; detailed route in its fifth pass (34 violations) when this record was written
     - +6.0 (global route)
     - 0
     - +11.8 (FF)
     - 0
     - 34 (router, fifth pass at 70%)
     -
     - top-route-6.rst

   * - top-route-7
     - 6387a17
     - lkup_top
     - queue placed freely; routed and extracted (8,311 s detailed route, 0 violations); post-route repair stopped in its first routing pass; whole sign-off on the extracted database (probe, no fill)
     - -59.7 (extracted)
     - -863.2
     - -13.8 (FF)
     - 0
     - 0 (router)
     -
     - top-route-7.rst

   * - top-route-8
     - 3133b8e
     - lkup_top
     - top-route-7's routed database: post-route repair on parasitics first (port registers' clock cells by flavour, far clock sink split, hold cells), repair route clean in attempt 3, final extraction, final swap (one driver to SLVT); whole sign-off (see the record for the run before the final swap)
     - +11.1 (extracted)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router, sign-off drc)
     -
     - top-route-8.rst

   * - post-route-5
     - (not kept)
     - lkup_top
     - top-route-8's repair with the flavour swap at 90% of the slew limit, on a copy of the build folder; stopped in its first repair-route check once the final swap had closed the last slew pin
     -
     -
     -
     -
     - 42 (router's check, attempt 1)
     -
     - top-route-8.rst

   * - top-eco-2
     - 59d9d60
     - lkup_top_eco
     - ECO revision on top-route-8's final database: pins, buffering, route of the changed nets (clean in attempt 4), extraction, final swap (one cell to SLVT); the project's ECO checks pass (0.17% of cells changed); whole sign-off: SIGNOFF PASS, recorded
     - +5.2 (extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router and its own check)
     -
     - top-eco-2.rst

   * - release-1
     - bb0d0e7
     - both
     - make signoff from a clean checkout: tile to GDS byte-identical to tile-route-5's, tile SIGNOFF PASS with the recorded figures; the top's clock-tree stage mirrored one cell more than top-route-8's (a new layout from there); repair route ended with 2 M2 shorts and stopped (FAIL)
     - -10.1 (extracted, before the repair)
     -
     - -8.1 (FF, extracted); +5.0 after the repair, unrouted
     - 0
     - 2 (router, repair route)
     -
     - release-1.rst

   * - release-2
     - ad13306, resumed at 899d385
     - both
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, three invocations on one build folder: tile byte-identical, SIGNOFF PASS under the release bars; the top repeated release-1's layout; second invocation: final stage failed on wire17051/A (365.9 ps at SS, a BUFx2 that repair_design had sized on the wire load model); third, after that fix: repair route clean in attempt 4 of 6, final swap 0 cells, every project script passed, ECO built and its checks passed; base top sign-off FAIL on clock slew, slot1_entry[0]_reg/CLK 60.917 ps at TT against 60 (FAIL)
     - +15.7 (final); sign-off passed its slack items
     -
     - +1.5 (FF, final)
     - 0
     - 0 (router and its own check)
     -
     - release-2.rst
   * - release-3
     - 35e3f44
     - both
     - make signoff SIGNOFF_RELEASE=1 on a clean clone of 35e3f44 with a copy of release-2's flow build: tile re-streamed byte-identically; post-route repair split both far clock pins (slot1_entry[0]_reg/CLK 69.0 to 23.7 ps estimated), 16 repair buffers, 36 cells changed, 125 nets to route; repair route: attempt 1 one M2 short (_09837_, its held net added), attempt 2 check 36 violations, attempt 3 check 4, attempt 4 clean; final stage passed (final swap: 2 drivers to SLVT, 0 pins over their limits; setup +12.1 ps at SS, hold +3.3 ps at FF); the run was stopped in build-top's scan shift, before any top sign-off; its build folder did not survive into the next session, so it ended there
     -
     -
     -
     -
     -
     -
     - release-2.rst (last section)
   * - tile-route-6
     - 65163a9
     - lkup_tile
     - GDS, SIGNOFF PASS, recorded; scan_en timed in shift mode (18,001 timed endpoints against 14,812)
     - +81.7 (SS, sign-off); shift +3,571.7 (scan_en)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 2,697
     - tile-route-6.rst
   * - top-route-9
     - 1581817
     - lkup_top
     - the mended RTL on tile-route-6, scan_en free in the repair stages: global route without overflow, detailed route to 0 violations, post-route repair; repair route checks 93, 33, 7 and 3 violations against other nets in attempts 1 to 4, then the machine stopped in attempt 5 and the build folder was lost (no final stage, no sign-off)
     - +30.5 (global route); -22.3 (extracted); +5.4 after the post-route repair, unrouted
     - -403.9 (extracted)
     - -23.5 (FF, extracted); +5.1 after the repair, unrouted
     - 0
     - 0 (router)
     -
     - top-route-9.rst
   * - top-route-10
     - ad4f81c; repair route at 0a27698, then 8d26db7; flat timing at 517c247
     - both
     - both levels from an empty folder on a new machine: tile SIGNOFF PASS with tile-route-6's figures (not recorded); top detailed route to 0 violations, post-route repair; repair route not clean in six attempts with 0a27698, then clean in attempt 11 with 8d26db7; final stage, scan shift through 16 chains, flow-top-check, flow-top-check-routed, xcheck, flat timing and handoff-check pass; top SIGNOFF PASS (sign-off at 517c247, recorded)
     - +3.7 (SS, sign-off); +2.9 (flat timing, SS func)
     - 0
     - +6.8 (FF, sign-off); +4.9 (flat timing, SS)
     - 0
     - 0 (sign-off, 512 of 2,556 windows)
     - 8,340 (top cells, sign-off); 180,240 with the tiles (77%)
     - top-route-10.rst
   * - top-eco-3
     - c3f1562 (build), 8013b8f (checks and sign-off, the RTL of the layout)
     - lkup_top_eco
     - ECO revision on top-route-10's final database at eight threads: pins, buffering, route of the changed nets (clean in attempt 5 of 5, checks 30, 7, 2, 1), extraction, final swap (one cell to SLVT); ECO checks (0.15% of cells changed), scan shift, flat timing and handoff-check pass; SIGNOFF PASS, recorded
     - +3.8 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 0
     - 0 (sign-off, 512 of 2,556 windows)
     - 8,346 (top cells, sign-off)
     - top-eco-3.rst
   * - top-route-11
     - 5b88c0c; port stage and final stage at 013f5d9; rebuilt at d3c4cf1
     - lkup_top
     - the circular relocation choice, on tile-route-6's tile: global route without overflow, detailed route to 0 violations, post-route repair (41 nets to route), repair route clean in attempt 12 (checks 33, 11, 16, 11, 6, 10, 7, 11, 4, 3, 4); final stage stopped on test_mode's slew (405 ps), so a port stage was added (repeater on test_mode, then hold cells on scan_en to two pclk registers after flat timing failed in shift mode, -19.8 ps); final swap to +3 ps; scan shift through 16 chains, flow-top-check, flow-top-check-routed, xcheck and flat timing (4 of 4) pass; sign-off stopped without a verdict, then the build folder was lost with the machine; rebuilt from an empty folder at d3c4cf1 (tile SIGNOFF PASS with tile-route-6's figures, not recorded; top at twelve threads) with the same figures at every stage through the final stage; sign-off stopped in DRC without a verdict, having failed port register clock arrival (63.3 ps against 62.5 ps at SS)
     - +4.3 (SS, flow); +4.3 (flat timing, SS func)
     - 0
     - +5.7 (FF, flow); +5.5 (flat timing, FF)
     - 0
     - 0 (router)
     - 180,330 with the tiles (77%)
     - top-route-11.rst
   * - top-eco-4
     - 1a5aa55 (flow and ECO scripts as at 013f5d9)
     - lkup_top_eco
     - ECO revision on top-route-11's routed database (the rebuild) at eight threads: pins, buffering, route of the changed nets (clean in attempt 4, checks 20, 6, 2), extraction, final swap (12 cells to SLVT); ECO checks (0.22% of cells changed) and their self-test, scan shift and flat timing (4 of 4) pass; no sign-off run yet
     - +3.7 (SS, flow); +1.5 (flat timing, SS func)
     - 0
     - +6.4 (FF, flow); +6.5 (flat timing, FF)
     - 0
     - 0 (router)
     - 180,334 with the tiles (77%)
     - top-eco-4.rst

Each run is repeated by ``make flow-tile`` and ``make flow-top`` from the commit
given, at six threads up to tile-route-2 unless the record says otherwise, and at eight
threads, the default, from tile-route-3 on. From top-route-5 to top-route-9 the top's
command line named twelve threads, but every top stage ran at eight, the count in its
environment (found at top-route-10); the top now runs at eight (TOP_FLOW_THREADS). The
rebuild of top-route-11 ran the top at twelve and gave the first build's figures at every
stage.
