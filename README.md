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

The routed top of run top-route-8, on the RTL before commit 0a0f3e6: tiles blue, spine
logic and fill green, pins red; keys enter west, results leave east, APB and test pins
at the south channel's mouth. The ECO revision of that layout (run top-eco-2) is in
runs/lkup_top_eco_route.png, with the result pins on the north edge over u_tile_n3, and
the routed tile of run tile-route-6, drawn by flow/picture.py, in runs/lkup_tile_route.png.

## Status

**The base top and the tile are signed off at the current RTL; the ECO revision is not.**

- **RTL.** Three changes since the last signed-off top (commits 0a0f3e6, 5259c84,
  9ba93fe). The command fields that cross from APB to the core are a copy that the CMD
  write loads and presetn does not reset, and the acknowledge's error flag is kept
  through a core reset. The mover keeps a set of tried banks, so that a bank whose scan
  moves nothing no longer stops relocation of the banks above it. All twelve bench runs
  pass, with coverage and mutants (table).
- **Constraints.** scan_en is timed in shift mode at both levels against its 5 ns
  budget (commit 84d50d3), and the hand-off SDC reads the extracted parasitics before
  the constraints, with `make handoff-check` comparing its reference pins with the
  level's sign-off run (commit 65163a9).
- **lkup_tile: SIGNOFF PASS**, run tile-route-6 (commit 65163a9), recorded in
  runs/signoff.csv. Rebuilt from an empty folder on a new machine in run top-route-10,
  it signed off again with the same figures (not recorded).
- **lkup_top, base revision: SIGNOFF PASS**, run top-route-10 (layout at ad4f81c, repair
  route with commit 8d26db7, sign-off at 517c247), recorded in runs/signoff.csv: setup
  +3.7 ps, hold +6.8 ps (estimates on the fakeram views), 55,555 timed endpoints, DRC
  on 512 of 2,556 windows and LVS traced, IR and routing checks passed. `make
  flat-timing` passes in all four sessions, the scan shift passes through all 16
  chains, `make flow-top-check`, `make flow-top-check-routed`, `make xcheck` and `make
  handoff-check` (tile and top) pass (runs/top-route-10.rst).
- **lkup_top, ECO revision: open.** Its build on top-route-10's routed database had
  started and not ended when the working session's time ran out. Its last sign-off,
  top-eco-2 (commit 59d9d60), was on top-route-8.
- **Release 1.0**: not made and not tagged. `make signoff` from an empty folder takes
  about nine hours here, longer than one working session on this machine.

Open items stand in signoff/pending with their figures; it holds none: the tile and the
base top passed every check, and the ECO revision has had no sign-off run on
top-route-10. Only a SIGNOFF PASS in the table below is signed off.

The surviving mutants are 13 and 20 of the tile's draw (a request accepted during
initialisation, which no port can send then), and 27 and 101 of the top's draw, which
change no port in any reachable state, as the record of run top-route-4 argues (where
they are numbered 27 and 99).

Weaknesses found and not fixed:

- The top does not rebuild exactly: optimize_mirroring in its clock-tree stage gives
  some clock delay buffers other orientations from one run to the next
  (runs/release-2.rst).
- The global-route clock balancing does not balance gated port registers one by one;
  the post-route flavour trim makes up for it.
- The ECO's buffering stage estimates wires only for the nets that it routes again, so
  its clock tree had no wire delay there (runs/top-eco-2.rst).
- repair_design builds the scan_en tree as daisy chains of slew buffers: up to 18 in the
  tile (about 760 ps from the pin at SS), and 2.9 to 3.3 ns from the top's port to the
  tiles' pins. Shift mode meets its budget with them (tile: +3.57 ns at SS).
- Relocation: a tried bank is opened again by a move, a stash return placement, an
  INSERT or DELETE, or new thresholds. A soft error that makes an uncorrectable
  codeword correctable again does not open it. The bench polls only with STATUS, and
  does not reach the opening by new thresholds or by a stash return placement.
- The bench's relocation bounds take the sequencer's five cycles an access from the
  specification's section Load for relocation steps too, and its presetn double-pulse
  sweep met the old fault in 4 of 180 placements.
- Six buffers in top-route-8's netlist drive no load, and paddr[1:0] are read by
  nothing.
- The repair route's own check (flow/route_check.py) counts a marker of no area (a
  line) among the nets that it routed and does not judge it, since the full detailed
  route leaves the same kind; only sign-off's DRC judges those.
- The repair route holds every other net as a special net, against whose wires the
  router checks no corner spacing, so it converges by checking and routing again: on
  top-route-10 it took 11 attempts (about 2.4 hours). A net that two checks have named is
  routed from scratch in every later attempt, and two such nets met another held net in
  each of three attempts before the last. The router's check_drc also reported an M3
  corner spacing marker over a box of 14 um and not over one of 5 um, while the router
  ended its route with none (runs/top-route-10.rst).

The RTL figures of the top come from the bench at commit 375fcbd (`signoff run
signoff/lkup_top.toml --only lock,design,bench,coverage,mutants`). The base top's layout
figures come from run top-route-10 and its sign-off run (recorded in runs/signoff.csv);
the ECO revision's come from top-eco-2, on the RTL before commit 0a0f3e6, and are given
only for comparison until the revision is built and signed off on top-route-10.

| target | specification | lkup_tile | lkup_top base | lkup_top ECO | state |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, tile-route-6 (65163a9), recorded | PASS, top-route-10 (sign-off at 517c247), recorded | none at the current RTL (top-eco-2 passed on top-route-8) | tile and base met, ECO open |
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | 1.958 | same RTL and bench | met on the RTL |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | 2.000 | same RTL and bench | met on the RTL |
| latency, uncontended | at most 13 cycles | 11 | 11 | same RTL and bench | met on the RTL |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20), `python3 model/fill.py` | same | same | met |
| RTL coverage | 90% lines and branches | 98.9% lines, 96.8% branches | 99.5% lines, 97.7% branches | same RTL and bench | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (survivors 13, 20) | 29 of 30, 19 of 20 (survivors 27, 101) | same RTL | met |
| setup and hold, func and shift, SS, TT, FF | slack at least 0 | setup +81.7 ps func, +3,571.7 ps shift (SS); hold +9.9 ps (FF) | +3.7 ps setup, +6.8 ps hold (FF), shift setup +792.9 ps (SS), top-route-10 sign-off, estimates | open (top-eco-2: +4.5 ps, +4.8 ps) | tile and base met, ECO open |
| scan_en in shift mode | 5 ns budget, timed | timed, worst shift path +3,571.7 ps at SS | open | open | tile met, top open |
| key and result ready budgets | 563 ps |  | met, top-route-10 sign-off (constraints 19 of 19) | open (met in top-eco-2) | base met, ECO open |
| key input, result output budgets | 500 ps (ECO 688 and 625 ps) |  | met, top-route-10 sign-off | open (met in top-eco-2) | base met, ECO open |
| signal slew and capacitance | Liberty limits | no pin over | no pin over, top-route-10 sign-off | open | tile and base met, ECO open |
| clock pin slew at TT | 60 ps | 48.4 ps | 50.9 ps, top-route-10 sign-off | open | tile and base met, ECO open |
| port registers from the mean clock arrival | 62.5 ps | 35.2 ps | 44.0 ps (SS), top-route-10 sign-off | open | tile and base met, ECO open |
| static IR drop (estimate) | 0.4% tile, 1.6% top | 0.21% | 1.08% VDD, 1.04% VSS, top-route-10 sign-off | open | tile and base met, ECO open |
| power at 800 MHz (estimate) |  | 32.4 mW | 263.7 mW with the eight tiles, top-route-10 sign-off |  |  |
| DRC and LVS | clean | clean (LVS traced) | clean (DRC on 512 of 2,556 windows, LVS traced), top-route-10 sign-off | open | tile and base met, ECO open |
| gate-level simulation | every run passes | passed | passed (24 of 24), top-route-10 sign-off | open | tile and base met, ECO open |
| SLVT share, routed | at most 35% | 0.3% | 0.0% of 42,365 cells (`make flow-top-check`), top-route-10 | open | tile and base met, ECO open |
| scan shift through every chain | every bit through | 4 chains, 0 errors | 16 chains, 0 errors, top-route-10 | open | tile and base met, ECO open |
| hand-off SDC reference pins | those of the sign-off run | same pin in both modes (`make handoff-check`) | same pins in both modes (`make handoff-check`), top-route-10 | open | tile and base met, ECO open |
| flat timing over both levels (`make flat-timing`) | slack at least 0 |  | 4 of 4 sessions pass, setup +2.9 ps, hold +4.9 ps, top-route-10 at 517c247 | open | base met, ECO open |
| chip M7 tracks | free of this block's shapes |  | 0 shapes on a chip track (`make flow-top-check`), top-route-10 | open | base met, ECO open |
| ECO: top cells added, resized or moved | at most 3% |  |  | open (top-eco-2: 0.32% in sign-off) | open |
| ECO: result pins | east half of the north edge |  | east edge | open (top-eco-2: 74 pins on M7 in port order) | open |
| cells | about 20,000 a tile, 18,000 top | 16,757 |  |  | size corrected, see runs/ |
| channels between tiles | at most 12 um |  | 10.008 um (floorplan unchanged) | same outline | met |
| tile starting utilisation | 52% | 52.1% at global placement |  |  | met |
| four-state check after reset | no unknown control output |  | none unknown, `make xcheck` at 9ba93fe | same RTL | met |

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
| `make flow-tile`, `make flow-top` | each level to GDS at eight threads (TOP_FLOW_THREADS for the top): the tile in 24 minutes from synthesis (top-route-10's rebuild), the top's global placement in 21 minutes, global route 21, detailed route 2 h 8 min (top-route-10) |
| `make flow-tile-place`, `make flow-top-place` | each level through detailed placement |
| `make xcheck` | the four-state Icarus check of the control outputs after reset |
| `make flow-tile-scan` | the scan shift simulation of the routed tile |
| `make flow-tile-views` | the routed tile's LEF and Liberty views for the top |
| `make flow-top-scan` | the scan shift simulation of the routed top, through the tiles' netlists |
| `make flat-timing` | flat timing of the routed top and tile netlists with their parasitics in OpenSTA, SS and FF, both modes (`LEVEL=tile` for the tile alone) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and an SDC a mode of the tile, the base top and the ECO revision, in build/handoff |
| `make handoff-check` | the reference pins of each hand-off SDC against those of the level's sign-off run (HANDOFF_CHECK_LEVELS, default all three) |
| `make signoff` | every level from a clean checkout to GDS, the ECO revision, the project's own checks, and `signoff run` on the tile, the base top and the ECO revision, each level's sign-off beside the next build (scripts/make_signoff.sh; verdict of each step in build/signoff_steps/summary; `SIGNOFF_RECORD=1` for a build whose sign-off runs write their figures to runs/signoff.csv, `SIGNOFF_RELEASE=1` for a release, judged under signoff's release bars and against the recorded figures; about eight and a half hours on this machine from the stage times, outside CI) |
| `make flat-timing-eco` | flat timing as `make flat-timing`, over the ECO revision's routed top with its functional constraints |
| `make flow-top-eco` | the ECO revision on the base top's routed database: pins, buffering, route of the changed nets, extraction and final swap, to GDS |
| `make flow-top-eco-check`, `make flow-top-eco-check-test` | the ECO's own targets (share of changed cells, result pins, chip tracks), and each seen failing on a damaged copy |
| `make flow-top-eco-scan` | the scan shift simulation of the ECO revision's netlist |
| `make model` | the Murphi models (outside CI, about 1.5 minutes); stops with a message when rumur is missing |

Build output goes to build/, which may be a link to a cache folder.
