# rotondo-lkup

Rotondo-LKUP is the exact-match lookup engine of a router line card's ingress
pipeline. It accepts two 64-bit keys a cycle at 800 MHz, looks each one up in a
16,384-entry dual-hash table held in 64 SRAMs and a 16-entry stash, and returns a
35-bit result (hit, 26-bit result, context) for every key in arrival order.
Inserts, deletes, table reads, mover thresholds and status arrive over APB on a
100 MHz clock. The block is built in ASAP7 as one top level, lkup_top, holding the
control logic in a central spine between two rows of four hardened bank tiles,
lkup_tile.

![placed top level](runs/lkup_top_place.png)

The placed top (run top-place-1): tiles blue, spine logic green, keys enter west,
results leave east. The routed tile (run tile-route-2) is in runs/lkup_tile_route.png.

## Status

The RTL, the testbench, the reference and Murphi models and the constraints are
done. The tile is routed to GDS and has had one whole sign-off run (tile-route-1),
which left four items open; the rebuild in tile-route-2 closed the two slew items
in a sign-off run of the clock and electrical checks, and two stay in
signoff/pending. The top is placed and through its clock tree, but not
routed. The design is **not signed off**, and the ECO revision is not started.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | `make bench`, 827a2ff | met |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | `make bench`, 827a2ff | met |
| latency, uncontended | at most 13 cycles | 11 | `make bench`, 827a2ff | met |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20) | `python3 model/fill.py`, 13abad5 | met |
| RTL coverage | 90% lines and branches | 99.5% lines, 97.35% branches | signoff coverage, 827a2ff | met |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants, 827a2ff | met |
| mutants caught, tile's own draw | 26 of 30, 14 of 20 | 22 of 30, 16 of 20 | tile-route-1 | open |
| tile setup and hold, func and shift, SS, TT, FF | slack at least 0 | setup +99.3 ps (SS), hold +10.6 ps (FF), flow's extracted report; sign-off's +56.4 ps and +11.3 ps on tile-route-1 | tile-route-2, tile-route-1 | met on tile-route-1, tile-route-2 not yet through sign-off timing (estimate over the SRAM views) |
| top setup and hold | slack at least 0 | after the clock tree: setup -6.1 ps (SS, scan_in[0]), hold +11.0 ps (FF) | top-cts-1 | open |
| slew, capacitance, fanout | Liberty and SDC limits | tile: 0 pins over, worst 0.309 ns at FF against 0.32; clock slew 32.1 ps against 60; top: 993 ps at SS on scan inputs after the clock tree | tile-route-2, top-cts-1 | tile met, top open |
| key and result ready budget | 563 ps | in the SDC; placed slack above | top-place-1 | open until routed |
| key input, result output budget | 500 ps (ECO 688 and 625 ps) | base in the SDC; ECO not started | | open |
| SLVT share, each level | at most 35% | 1.1% tile (routed), 0% top (placed) | tile-route-1, top-place-1 | met so far |
| tile starting utilisation | 52% | 52.1% at global placement, 54.5% routed | tile-place-1, tile-route-1 | met |
| channels between tiles | at most 12 um | 10.008 um | top-place-1 | met |
| static IR drop | 0.4% tile, 1.6% top (2% in all) | tile 0.210%; top not run | tile-route-1 | tile met, top open |
| cells, placed | about 20,000 a tile, 18,000 top, 178,000 in all | 16,894 a tile routed, 41,030 top placed | tile-route-1, top-place-1 | size corrected, see runs/ |
| DRC and LVS | clean | tile clean; top not routed | tile-route-1 | tile met, top open |
| scan shift through every chain | every bit through | tile: 4 chains, 0 errors; top not run | tile-route-2 | tile met, top open |
| four-state check after reset | no unknown control output | none unknown | `make xcheck`, b3805c8 | met |

Figures that rest on the fakeram SRAM models, which are abstract and have a typical
view only, are estimates.

## Layout of the repository

| path | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench (12 runs, about 18 s on the RTL) and its SRAM model with soft-error requests |
| model/ | Python reference model, fill run and case generator; model/murphi/ the Murphi models |
| tests/cases/ | test inputs written by model/cases.py |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD stages, with OpenDB scripts for floorplan, pins and scan |
| scripts/ | the project's own checks of the floorplan and flow settings |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off judge: only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
Debian's rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state check, bench and mutants at the top, bench at the tile, the tile through global placement with its floorplan and chain check, and early sign-off of both levels |
| `make bench` | the testbench through sign-off on the RTL |
| `make flow-tile`, `make flow-top` | each level to GDS (the tile in about 25 minutes, the top in over an hour) |
| `make flow-tile-place`, `make flow-top-place` | each level through detailed placement |
| `make xcheck` | the four-state Icarus check of the control outputs after reset |
| `make flow-tile-scan` | the scan shift simulation of the routed tile |
| `make flow-tile-views` | the placed tile's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, about 1.5 minutes) |

Build output goes to build/, which may be a link to a cache folder.
