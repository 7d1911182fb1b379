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

The routed top (run top-route-8): tiles blue, spine logic and fill green, pins red;
keys enter west, results leave east, APB and test pins at the south channel's mouth.
The ECO revision (run top-eco-2) is in runs/lkup_top_eco_route.png, with the result pins
on the north edge over u_tile_n3; the routed tile (run tile-route-5, its pins along the
north edge) in runs/lkup_tile_route.png. The pictures were drawn again from those runs'
DEFs by flow/picture.py at commit 35e3f44, which added the pins.

## Status

The RTL is frozen at commit b4c56a9: later RTL changes need a reason from a report,
a review finding or a failing test, and CI checks coverage from that commit on. One
change since then: the bank's read-write assertion waits for the first reset (commit
7780761).

- **lkup_tile**: SIGNOFF PASS (run tile-route-5), signed again on its GDS as now
  streamed without time stamps (commit 3133b8e), with the recorded figures.
- **lkup_top, base revision**: run top-route-8 (commit 3133b8e) takes top-route-7's
  routed database through the post-route repair, the repair route of its changed
  nets, the final extraction and the final swap. **SIGNOFF PASS**, recorded in
  runs/signoff.csv: setup +11.1 ps at SS, hold +4.6 ps at FF, IR drop 1.08% on VDD
  and 1.04% on VSS, port skew 43.1 ps, clock slew 55.6 ps at TT, no signal slew pin
  over, DRC and LVS clean (runs/top-route-8.rst). Flat timing over both levels
  passes, as do the routed floorplan check and the scan shift through all 16 chains.
- **lkup_top, ECO revision**: run top-eco-2 (commit 59d9d60) builds the revision on top-route-8's routed database (runs/top-eco-2.rst). The flow reads setup +5.2 ps at SS and hold +4.8 ps at FF after its final swap, and the project's ECO checks pass: 81 of 49,081 top cells (0.17%) removed, resized or moved against 3%, the 74 result pins on M7 at the east half of the north edge, and no shape of the block on a chip M7 track. **SIGNOFF PASS**, recorded in runs/signoff.csv with the tiles' recorded run: setup +4.5 ps at SS, hold +4.8 ps at FF, IR drop 1.08% on VDD and 1.04% on VSS, port skew 42.8 ps, clock slew 55.7 ps at TT, no signal slew pin over, DRC and LVS clean. The ECO scan shift passes through all 16 chains.
- **Release 1.0**: not made and not tagged. Run release-1 (runs/release-1.rst, commit
  bb0d0e7) rebuilt the tile byte-identically, but its top's clock-tree stage mirrored one
  cell more than top-route-8's (optimize_mirroring is not deterministic here), and on that
  new layout the repair route stopped on two M2 shorts. Run release-2
  (runs/release-2.rst, `make signoff SIGNOFF_RELEASE=1` from a clean clone of ad13306,
  resumed twice on the same build folder, the last time at 899d385) repeated release-1's
  layout. Its second invocation failed in the final stage on a post-route wire buffer that
  repair_design had sized on the wire load model; with that fixed, the third invocation
  built both levels and the ECO revision, and every project script passed. The tile was
  signed off again under the release bars. The base top's sign-off FAILED on one clock
  pin: slot1_entry[0]_reg/CLK, with 60.9 ps of slew at TT against 60 (1 of 10,151 pins), 74 um
  from its leaf buffer; slack, electrical, IR, LVS, DRC and the record check passed. The
  ECO revision, whose clock tree is the base's, frozen, failed its sign-off on the same
  pin (its routing, DRC and record checks had not ended when the run was stopped). The post-route
  repair now gives such a pin its own leaf buffer from 60 ps at SS (commit 28b3c71). Run
  release-3 resumes from a copy of release-2's build with that fix; its final stage passed
  (setup +12.1 ps at SS, hold +3.3 ps at FF, no pin over its limits), and the run was stopped
  before its top sign-off (run table). The figures below come from the runs named in
  the table, not from one clean run.

Open items stand in signoff/pending with their figures, and the design is signed off
only where the table below says SIGNOFF PASS.

The surviving mutants are 13 and 20 of the tile's draw (a request accepted during
initialisation, which no port can send then) and 11, 27 and 100 of the top's draw.
Top 11 makes a read of the unmapped address 0x210 return RESULT instead of 0, and no
run reads that address. Top 27 and 100 change no port in any reachable state, as the
record of run top-route-4 argues (where 100 is numbered 99).

Weaknesses of the flow found in this work and not fixed: the top does not rebuild
exactly, since optimize_mirroring in its clock-tree stage gives some clock delay buffers
other orientations from one run to the next (two runs of that stage on the same
database differed in two of 198 delay buffers, runs/release-2.rst), so a release build
is a new layout whose figures must be recorded (`make signoff SIGNOFF_RECORD=1`); the global-route clock balancing does not balance gated port registers one by
one, which the post-route flavour trim makes up for; the ECO's buffering stage
estimated +121.7 ps for the ready inputs where the extracted wires gave -4.3 ps (closed
by the final swap), because it estimates wires only for the nets that it routes again,
so its clock tree had no wire delay (a probe, runs/top-eco-2.rst); six buffers in the top's netlist drive no
load. Flat timing on the ECO revision (`make flat-timing-eco`, on top-eco-2) passes 4 of 4
sessions: setup +5.6 ps at SS, hold +4.8 ps at FF (runs/top-eco-2.rst).

Fixed after release-1 (commits 4266204, ae84a9a): the repair route now routes again, as
ordinary nets, the held nets that the router's remaining violations name, where before
it stopped on them; the stage reports, the post-route repair's closing figures and the
final swap's setup gate update timing in full first, since OpenSTA's incrementally kept
worst slack went stale after the repair's edits (-809.9 ps printed where report_checks
read +8.4 ps, runs/top-route-8.rst).

Fixed after release-2 (commits 899d385, 28b3c71, 35e3f44): the post-route repair gives
the resizer the placement estimate as its parasitics source, since read_spef left it
none and repair_design sized its new buffers on the wire load model (a BUFx2 for about
190 um of wire, 366 ps of slew at SS once routed); it splits clock leaves from 60 ps at
SS, before and after the port registers' trim; the repair route and the ECO route take
up to six attempts (release-2's ECO route was clean in its fifth); flow/stream.py and
flow/picture.py end with an error status on a failure, where klayout had ended them with
status 0 and no message.

| target | specification | lkup_tile | lkup_top base | lkup_top ECO | state |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, tile-route-5 (again at 3133b8e) | PASS, top-route-8 (3133b8e), recorded | PASS, top-eco-2 (59d9d60), recorded | met |
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | 1.958 | 1.958 (same RTL and bench) | met |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | 2.000 | 2.000 | met |
| latency, uncontended | at most 13 cycles | 11 | 11 | 11 | met |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20), `python3 model/fill.py`, 13abad5 | same RTL | same RTL | met |
| RTL coverage | 90% lines and branches | 98.9% lines, 96.8% branches | 99.5% lines, 97.4% branches | same RTL and bench | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (survivors 13, 20) | 28 of 30, 19 of 20 (survivors 13, 27, 99) | same RTL | met |
| setup and hold, func and shift, SS, TT, FF | slack at least 0 | setup +82.0 ps (SS), hold +10.0 ps (FF) | setup +11.1 ps (SS), hold +4.6 ps (FF) | setup +4.5 ps (SS), hold +4.8 ps (FF) | met |
| key and result ready budgets | 563 ps |  | met in sign-off | met in sign-off | met |
| key input, result output budgets | 500 ps (ECO 688 and 625 ps) |  | met in sign-off | 688 and 625 ps, met in sign-off | met |
| signal slew and capacitance | Liberty limits | no pin over | no pin over (worst 0.2966 ns against 0.32 at SS) | no pin over (worst 0.2966 ns at SS) | met |
| clock pin slew at TT | 60 ps | 49.4 ps | 55.6 ps | 55.7 ps | met |
| port registers from the mean clock arrival | 62.5 ps | met | 43.1 ps (SS) | 42.8 ps (SS) | met |
| static IR drop (estimate) | 0.4% tile, 1.6% top | 0.21% | 1.08% VDD, 1.04% VSS | 1.08% VDD, 1.04% VSS | met |
| power at 800 MHz (estimate) |  | 32.4 mW | 263.8 mW with the eight tiles |  |  |
| DRC and LVS | clean | clean (LVS traced) | clean (LVS traced) | clean (LVS traced) | met |
| gate-level simulation | every run passes | passed | 24 of 24 | 24 of 24 | met |
| SLVT share, routed | at most 35% | 0.3% | 0.9% of 49,073 cells | 0.9% | met |
| scan shift through every chain | every bit through | 4 chains, 0 errors | 16 chains through the tiles, 0 errors | 16 chains, 0 errors | met |
| flat timing over both levels (`make flat-timing`) | slack at least 0 |  | 4 of 4 sessions pass, setup +10.3 ps (SS), hold +4.6 ps (FF) | 4 of 4 sessions pass (`make flat-timing-eco`), setup +5.6 ps (SS), hold +4.8 ps (FF), top-eco-2 | met |
| chip M7 tracks | free of this block's shapes |  | 0 shapes on the 3,657 chip tracks | 0 shapes on a chip track | met |
| ECO: top cells added, resized or moved | at most 3% |  |  | 0.32% in sign-off (eco_changed_cells_pct); 81 of 49,081 cells (0.17%) in the project's check | met |
| ECO: result pins | east half of the north edge |  | east edge | 74 pins on M7, 637.968 to 694.032 um, in port order | met |
| cells | about 20,000 a tile, 18,000 top | 16,754 | 49,073, fill and taps aside | 49,081, fill and taps aside | size corrected, see runs/ |
| channels between tiles | at most 12 um |  | 10.008 um | same outline | met |
| tile starting utilisation | 52% | 52.1% at global placement |  |  | met |
| four-state check after reset | no unknown control output |  | none unknown, `make xcheck`, b3805c8 | same RTL | met |

Runs and commits: lkup_tile from tile-route-5 (commit 853c7b1, signed again at
3133b8e); lkup_top base from top-route-8 (commit 3133b8e, sign-off recorded at
f1b4e33); the ECO revision from top-eco-2 (commit 59d9d60). The random-insert figure comes from the
reference model and holds for both revisions.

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
| `make signoff` | every level from a clean checkout to GDS, the ECO revision, the project's own checks, and `signoff run` on the tile, the base top and the ECO revision, each level's sign-off beside the next build (scripts/make_signoff.sh; verdict of each step in build/signoff_steps/summary; `SIGNOFF_RECORD=1` for a build whose sign-off runs write their figures to runs/signoff.csv, `SIGNOFF_RELEASE=1` for a release, judged under signoff's release bars and against the recorded figures; about eight and a half hours on this machine from the stage times, outside CI) |
| `make flat-timing-eco` | flat timing as `make flat-timing`, over the ECO revision's routed top with its functional constraints |
| `make flow-top-eco` | the ECO revision on the base top's routed database: pins, buffering, route of the changed nets, extraction and final swap, to GDS |
| `make flow-top-eco-check`, `make flow-top-eco-check-test` | the ECO's own targets (share of changed cells, result pins, chip tracks), and each seen failing on a damaged copy |
| `make flow-top-eco-scan` | the scan shift simulation of the ECO revision's netlist |
| `make model` | the Murphi models (outside CI, about 1.5 minutes); stops with a message when rumur is missing |

Build output goes to build/, which may be a link to a cache folder.
