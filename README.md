# rotondo-lkup

Rotondo-LKUP is the exact-match lookup engine of a router line card's ingress
pipeline. It accepts two 64-bit keys a cycle at 800 MHz, looks each one up in a
16,384-entry dual-hash table held in 64 SRAMs and a 16-entry stash, and returns a
35-bit result (hit, 26-bit result, context) for every key in arrival order.
Inserts, deletes, table reads, mover thresholds and status arrive over APB on a
100 MHz clock. The block is built in ASAP7 as one top level, lkup_top, holding the
control logic in a central spine between two rows of four hardened bank tiles,
lkup_tile.

![routed top level](runs/lkup_top_route.png)

The routed top (run top-route-3): tiles blue, spine logic and fill green, keys
enter west, results leave east. The routed tile (run tile-route-5) is in
runs/lkup_tile_route.png.

## Status

The RTL is frozen at commit b4c56a9: later RTL changes need a reason from a report,
a review finding or a failing test, and CI checks coverage from that commit on. One
change since then: the bank's read-write assertion waits for the first reset (commit
7780761). The tile passes sign-off in full (SIGNOFF PASS, run tile-route-5, signed
again with the outline goal at commit 6a22343, and run again with the same figures
on its rebuild from an empty build folder at commit aecf81f). The top's last whole
sign-off run (top-route-3) failed on one setup endpoint (-3.0 ps), one hold endpoint
(-8.1 ps), two slew pins, clock slew and port skew on a few clock pins, and IR drop.
top-route-4 carries a grid sized for the tiles' current: a sign-off probe of four
checks on its extracted database read IR drop 1.08% on VDD and 1.04% on VSS and port
skew 52.7 ps (both met), one clock pin at 60.015 ps against 60 at TT, setup -28.5 ps
on five request-key paths (the queue stayed beside the key pins) and six slew pins
over. top-route-5 moves the queue's storage beside the grant registers at the
spine's centre, shortens the clock tree's far leaves to 40 um and turns the
post-route repair on, which now tries flavour swaps for setup, hold and slew first,
since they need no new routing. It repeats its first attempt's (top-route-5a) figures to
global route (setup +9.8 ps, hold +15.0 ps at FF, no overflow), but its global route
took 77 minutes and its detailed router left 29,649 violations after the first pass
and was stopped by hand in the second, whose pace would have outlasted top-route-4's
whole detailed route: the queue's fixed block carries three to five times the
spine's mean routing demand on M2 to M4, and two other places in the spine more
(runs/top-route-5.rst). top-route-6 lowers the placement density from 0.60 to 0.45:
global route took 54 minutes (setup +6.0 ps, hold +11.8 ps at FF, no overflow), and
the detailed router went 25,242, 4,949, 3,607, 88 and 34 violations over more than
four hours; it has no extracted or signed-off figure yet (runs/top-route-6.rst).
top-route-7 (commit 6387a17) places the queue's storage freely again, on a machine
whose build folder started empty: the tile was rebuilt and passed its sign-off again
with the recorded figures, and the top's detailed route ended clean in 2 h 19 min
(seven passes). The flow's extraction stage reads setup -59.7 ps at SS on the result
ready inputs and hold -13.8 ps at FF, with 35 result data outputs missing hold by up to 11.6 ps:
with the extracted wires the clock reaches the east port registers 56 to 92 ps
earlier than the global route's estimate, on which they were balanced. The
post-route repair could not close the outputs' hold and was stopped in its first
routing pass, so top-route-7 has no final database. A whole sign-off run on its
extracted database (a probe, without fill; not a sign-off) passed drc, lvs, ir
(1.08% VDD, 1.04% VSS), power, grid and the function checks, and failed slack
(setup -25.0 ps on 5 stash compare endpoints, hold -13.8 ps at FF on 13 merge scan
inputs), electrical (9 slew pins at SS) and clocks (port skew 65.3 ps on 35 result
side port registers, one clock pin at 102.5 ps at TT) and record (no top row);
routing and levels passed (runs/top-route-7.rst).
The ECO revision's route (eco/) was changed against
top-eco-1's 30 spacing violations and has not run since. Each open item stands in
signoff/pending with its figure. The design is **not signed off**.

Known weakness, found by a probe of a surviving mutant and not fixed: a second
presetn pulse in the one or two clk cycles before a long command ends, with a second
command written after the first pulse, makes the core execute the APB command
registers' reset values, an INSERT of the all-zero key. The surviving mutants are
13 and 20 of the tile's draw (a request accepted during initialisation, which no
port can send then) and 13, 27 and 99 of the top's draw (13 is visible only in that
reset race, 27 and 99 change no port in any reachable state, as the record of run
top-route-4 argues).

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | signoff bench, tile-route-5 | met |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | signoff bench, 9e007c1 | met |
| latency, uncontended | at most 13 cycles | 11 | signoff bench, 9e007c1 | met |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20) | `python3 model/fill.py`, 13abad5 | met |
| RTL coverage, top bench | 90% lines and branches | tile 98.9% lines, 96.8% branches; top passed | tile-route-5, top-route-3 | met |
| mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only, 155ff87 | met (survivors 13, 27, 99) |
| mutants caught, tile's own draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff --only, 155ff87 | met (survivors 13, 20) |
| tile setup and hold, func and shift, SS, TT, FF | slack at least 0 | setup +82.0 ps (func, SS), hold +10.0 ps (FF) | tile-route-5 | met (estimate over the SRAM views) |
| tile clock and signal slew | 60 ps clock, Liberty limits | clock 49.4 ps, no pin over | tile-route-5 | met |
| tile static IR drop | 0.4% | 0.21% (estimate) | tile-route-5 | met |
| tile DRC and LVS | clean | 0 markers judged, LVS traced clean | tile-route-5 | met |
| top setup and hold | slack at least 0 | sign-off: setup -3.0 ps (func, SS, 1 endpoint), hold -8.1 ps (FF, 1 endpoint); top-route-4 extracted: setup -28.5 ps (5 endpoints), hold +0.4 ps (FF); top-route-5 at global route: setup +9.8 ps, hold +15.0 ps (FF), detailed route stopped; top-route-6 at global route: setup +6.0 ps, hold +11.8 ps (FF); top-route-7 extracted: setup -59.7 ps (SS), hold -13.8 ps (FF) | top-route-3; top-route-4 (4946f48); top-route-5 (63d5366); top-route-6 (2846607); top-route-7 (6387a17) | open |
| key and result ready budget | 563 ps | met in sign-off's func timing | top-route-3 | met |
| key input, result output budget | 500 ps (ECO 688 and 625 ps) | base met in sign-off; ECO trial A: results +34.1 ps, keys -46.8 ps (trial B +99.9 ps, not signed off) | top-route-3, top-eco-1 | open |
| SLVT share, each level | at most 35% | 0.3% tile, 0.7% top, on the routed databases | tile-route-5, top-route-3 (262e296) | met |
| tile starting utilisation | 52% | 52.1% at global placement, 54.8% routed | tile-place-1, tile-route-4 | met |
| channels between tiles | at most 12 um | 10.008 um | top-route-3 | met |
| chip M7 tracks | free of this block's shapes | 0 shapes on the 3,657 chip tracks, routed; the top's abstract leaves them open | top-route-3 (262e296, 9c7986a) | met |
| top static IR drop | 1.6% (2% with the tile's) | sign-off 3.03% VDD, 2.82% VSS (top-route-3); resized grid, sign-off probe of ir: 1.08% VDD, 1.04% VSS (estimates) | top-route-3; top-route-4 (aecf81f records the probe) ; top-route-7 probe (whole run on the extracted database): 1.08% VDD, 1.04% VSS | open: met in two probes, no sign-off |
| top slew and clock | Liberty limits, 60 ps clock slew, 62.5 ps port skew | sign-off: 2 pins over (worst 0.352 ns), clock slew 116.2 ps at TT (14 pins over), port skew 75.5 ps (4 registers); probe: 6 slew pins over (worst 0.346 ns), clock slew 60.015 ps at TT (1 pin over), port skew 52.7 ps; top-route-7 probe: 9 slew pins over at SS (worst 0.414 ns), clock slew 102.5 ps at TT (1 pin), port skew 65.3 ps (35 registers) | top-route-3; top-route-4 probe; top-route-7 probe (6387a17) | open |
| top DRC and LVS | clean | 0 markers judged, LVS traced clean | top-route-3 | met |
| gate-level simulation, top | every run passes | 24 of 24 | top-route-3 | met |
| cells, placed | about 20,000 a tile, 18,000 top, 178,000 in all | 16,754 a tile, 48,548 top, 182,580 in all | tile-route-5, top-route-3 | size corrected, see runs/ |
| scan shift through every chain | every bit through | tile 4 chains, top 16 chains through the tiles, 0 errors | tile-route-5, top-route-3 | met |
| flat timing over both levels | slack at least 0 | setup -3.9 ps (SS), hold -0.3 ps (SS) and -8.1 ps (FF); no driver without parasitics, unread inputs listed as without load | `make flat-timing`, top-route-3 (4c36ca4) | open |
| four-state check after reset | no unknown control output | none unknown | `make xcheck`, b3805c8 | met |

Figures that rest on the fakeram SRAM models, which are abstract and have a typical
view only, are estimates.

## Layout of the repository

| path | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench (12 runs, about 20 s on the RTL) and its SRAM model with soft-error requests |
| model/ | Python reference model, fill run and case generator; model/murphi/ the Murphi models |
| tests/cases/ | test inputs written by model/cases.py |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD stages, with OpenDB scripts for floorplan, pins and scan |
| scripts/ | the project's own checks of the floorplan and flow settings |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| eco/ | the ECO revision's stage on the base top's routed database and its SDC patch |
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
| `make ci` | the test command: model tests, the four-state check, bench, coverage and mutants at the top and at the tile, the tile through global placement with its floorplan and chain check, and early sign-off of both levels |
| `make bench` | the testbench through sign-off on the RTL |
| `make flow-tile`, `make flow-top` | each level to GDS, the tile at eight threads (24 minutes from synthesis in top-route-7's rebuild, 44 in tile-route-5's) and the top at twelve (top-route-7: global placement 23 minutes, global route 19, detailed route 2 h 19 min) |
| `make flow-tile-place`, `make flow-top-place` | each level through detailed placement |
| `make xcheck` | the four-state Icarus check of the control outputs after reset |
| `make flow-tile-scan` | the scan shift simulation of the routed tile |
| `make flow-tile-views` | the routed tile's LEF and Liberty views for the top |
| `make flow-top-scan` | the scan shift simulation of the routed top, through the tiles' netlists |
| `make flat-timing` | flat timing of the routed top and tile netlists with their parasitics in OpenSTA, SS and FF, both modes (`LEVEL=tile` for the tile alone) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and an SDC a mode of the tile, the base top and the ECO revision, in build/handoff |
| `make signoff` | every level from a clean checkout to GDS, the project's own checks, then `signoff run` at both levels (hours, outside CI) |
| `make model` | the Murphi models (outside CI, about 1.5 minutes); stops with a message when rumur is missing |

Build output goes to build/, which may be a link to a cache folder.
