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
results leave east.

## Status

The RTL, the testbench, the reference and Murphi models, the constraints and both
levels through detailed placement are done. Nothing is routed, no full sign-off
run has been made, and the design is **not signed off**. The ECO revision is not
started.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | `make bench`, bc662ab | met |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | `make bench`, bc662ab | met |
| latency, uncontended | at most 13 cycles | 11 | `make bench`, bc662ab | met |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20) | `python3 model/fill.py`, 13abad5 | met |
| RTL coverage | 90% lines and branches | 99.5% lines, 97.3% branches | signoff coverage, bc662ab | met |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | signoff mutants, bc662ab | met |
| tile setup, func, SS, placed | slack at least 0 | +178 ps (ideal clocks, estimate) | tile-place-1, 5ad6551 | open until routed |
| top setup, func, SS, placed | slack at least 0 | +19 ps (ideal clocks, estimate) | top-place-1, 5ad6551 | open until routed |
| hold, both modes, SS and FF | slack at least 0 | SS placed +12 ps tile, +15 ps top; FF not run | tile-place-1, top-place-1 | open |
| shift mode timing | slack at least 0 | not run | | open |
| key and result ready budget | 563 ps | in the SDC; placed slack above | top-place-1 | open until routed |
| key input, result output budget | 500 ps (ECO 688 and 625 ps) | base in the SDC; ECO not started | | open |
| SLVT share, each level | at most 35% | 0% tile, 0% top (before repair) | tile-place-1, top-place-1 | met so far |
| tile starting utilisation | 52% | 52.1% at global placement | tile-place-1 | met |
| channels between tiles | at most 12 um | 10.008 um | top-place-1 | met |
| static IR drop | 0.4% tile, 1.6% top (2% in all) | not run (tile grid estimate 0.33%) | | open |
| cells, placed | about 20,000 a tile, 18,000 top, 178,000 in all | 13,326 a tile, 41,030 top, 147,638 logic cells (179,126 with taps) | tile-place-1, top-place-1 | size corrected, see runs/ |
| DRC and LVS, tile and top GDS | clean | not run | | open |

Figures that rest on the fakeram SRAM models, which are abstract and have a typical
view only, are estimates.

## Layout of the repository

| path | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench (11 runs, about 11 s) |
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
| `make ci` | the test command: model tests, bench and mutants at the top, bench at the tile, the tile through global placement with its floorplan check, and early sign-off of both levels |
| `make bench` | the testbench through sign-off on the RTL |
| `make flow-tile`, `make flow-top` | each level through detailed placement, with its picture |
| `make flow-tile-views` | the placed tile's LEF and Liberty views for the top |
| `make model` | the Murphi models (outside CI, about 1.5 minutes) |

Build output goes to build/, which may be a link to a cache folder.
