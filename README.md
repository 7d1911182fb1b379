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

The routed top of run top-route-11, at the current RTL: tiles blue, spine logic and fill
green, pins red; keys enter west, results leave east, APB and test pins at the south
channel's mouth. The ECO revision on it, run top-eco-4 (whose picture is byte for byte
that of top-eco-3, on top-route-10), is in
runs/lkup_top_eco_route.png, with the result pins on the north edge over u_tile_n3, and
the routed tile of run tile-route-6, drawn by flow/picture.py, in runs/lkup_tile_route.png.

## Status

**The tile is signed off at the current RTL. The last layouts of the top that finished
and signed off are the base revision of run top-route-10 (layout at commit ad4f81c) and
its ECO revision, run top-eco-3. Both hold the RTL before commit 5b88c0c, so both still
stall relocation while the table is written: with an INSERT or DELETE more often than a
bank scan takes, the mover scans the lowest bank above the start threshold again and
again and never reaches the banks above it. The top at the current RTL and its ECO
revision are built and pass the project's own checks, but neither has a sign-off
verdict.**

- **RTL.** top-route-10 and top-eco-3 hold the command fields' crossing copy, which the
  CMD write loads and presetn does not reset, with the acknowledge's error flag kept
  through a core reset (commit 0a0f3e6), and the mover's set of tried banks, so that a
  bank whose scan moves nothing no longer stops relocation of the banks above it
  (commits 5259c84, 9ba93fe). Commit 5b88c0c, made after those layouts, has the mover
  take the next untried bank after the one that it took last, in circular order, so
  that such a bank does not hold up the others either while the table is written more
  often than a scan takes. It changes the top's RTL only (247 more cells at synthesis).
  All twelve bench runs pass at commit 0c3c0bb, with coverage and mutants (table).
- **Constraints.** scan_en is timed in shift mode at both levels against its 5 ns
  budget (commit 84d50d3), and the hand-off SDC reads the extracted parasitics before
  the constraints, with `make handoff-check` comparing its reference pins with the
  level's sign-off run (commit 65163a9).
- **lkup_tile: SIGNOFF PASS**, run tile-route-6 (commit 65163a9), recorded in
  runs/signoff.csv. Rebuilt from an empty folder on new machines in runs top-route-10
  and top-route-11 (at d3c4cf1), it signed off again each time with the same figures
  (not recorded).
- **lkup_top, base revision: SIGNOFF PASS**, run top-route-10 (layout at ad4f81c, repair
  route with commit 8d26db7, sign-off at 517c247), recorded in runs/signoff.csv: setup
  +3.7 ps, hold +6.8 ps (estimates on the fakeram views), 55,555 timed endpoints, DRC
  on 512 of 2,556 windows and LVS traced, IR and routing checks passed. `make
  flat-timing` passes in all four sessions, the scan shift passes through all 16
  chains, `make flow-top-check`, `make flow-top-check-routed`, `make xcheck` and `make
  handoff-check` (tile and top) pass (runs/top-route-10.rst).
- **lkup_top, ECO revision: SIGNOFF PASS**, run top-eco-3 on top-route-10's routed
  database (build at c3f1562; its checks and sign-off at 8013b8f, the RTL of the
  layout), recorded in runs/signoff.csv: setup +3.8 ps, hold +6.8 ps (estimates), key
  inputs and result outputs within their 688 ps and 625 ps budgets, 0.30% of cells
  changed (at most 3%), DRC on 512 of 2,556 windows and LVS traced. `make
  flow-top-eco-check` and its self-test, the scan shift through all 16 chains, `make
  flat-timing-eco` (4 of 4 sessions) and `make handoff-check` (all three levels) pass
  (runs/top-eco-3.rst).
- **lkup_top at the current RTL: open.** Run top-route-11 lays out the top at commit
  5b88c0c at eight threads, in a build folder of its own. Its detailed route ended
  with 0 violations and its repair route was clean in attempt 12. The final stage then
  stopped on test_mode's slew (405 ps at SS against 320), and flat timing on the next
  try failed hold in shift mode (-19.8 ps, scan_en to two pclk registers): both are
  mended by a new port stage (flow/port_repeat.tcl, commits 1562156 and 013f5d9), and
  the final swap now works to +3 ps of setup. At 013f5d9 the flow reads setup +4.3 ps
  and hold +5.7 ps (estimates), and the scan shift (16 chains), `make flow-top-check`,
  `make flow-top-check-routed`, `make xcheck` and `make flat-timing` (4 of 4 sessions)
  pass. Its first sign-off run was stopped without a verdict, and its build folder was
  then lost with the machine. Rebuilt from an empty folder at commit d3c4cf1 (the top
  at twelve threads), it gave the same figures at every stage, the same layout
  picture, and the same results of the scan shift and of the checks above. Its
  sign-off (`signoff run signoff/lkup_top.toml --record`) was stopped by the end of the
  working session, with no verdict. It had failed one item: port registers from the
  mean clock arrival, 63.3 ps at SS against 62.5 ps (port_valid[1]_reg; 2 of 297 port
  registers over). So this layout would not sign off as it is, and the cause is not yet
  found or mended. Every other group that reported passed, LVS, slack, IR, routing and
  the electrical and constraint items among them, and its STA tables read setup +4.3
  ps at SS and hold +5.7 ps at FF (estimates). DRC had done 251 of its 512 windows
  (runs/top-route-11.rst).
- **lkup_top ECO revision at the current RTL: built, not signed off.** Run top-eco-4
  builds it on top-route-11's rebuilt database: its route of the changed nets was
  clean in attempt 4, the flow reads setup +3.7 ps and hold +6.4 ps (estimates), and
  `make flow-top-eco-check` (0.22% of cells changed) with its self-test, the scan
  shift (16 chains) and `make flat-timing-eco` (4 of 4, setup +1.5 ps at SS) pass. Its
  sign-off and `make handoff-check` have not run (runs/top-eco-4.rst).
- **Release 1.0**: not made and not tagged. `make signoff` from an empty folder takes
  about nine hours here, longer than one working session on this machine.

Open items stand in signoff/pending with their figures; it holds none: the tile, the
base top and the ECO revision passed every check on the RTL of their layouts, and the
top at the current RTL has no sign-off verdict yet. Only a SIGNOFF PASS in the table
below is signed off.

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
- The relocate run catches the old lowest-bank choice under writes only because a
  scan (about 20 us measured) outlasts the longest gap between write ends (about
  16.5 us). After its threshold-1 traffic it checks the fill counts and the entry
  total, and no longer compares the table slot by slot, because relocation is still
  moving entries there.
- Relocation: a tried bank is opened again by a move, a stash return placement, an
  INSERT or DELETE, or new thresholds. A soft error that makes an uncorrectable
  codeword correctable again does not open it. The bench polls only with STATUS, and
  does not reach the opening by new thresholds or by a stash return placement.
- The bench's relocation bounds take the sequencer's five cycles an access from the
  specification's section Load for relocation steps too, and its presetn double-pulse
  sweep met the old fault in 4 of 180 placements.
- Two buffers in the netlists of top-route-10 and top-eco-3 (place14140, place15838)
  and three in top-route-11's (place14208, place14222, place14243) drive no load, and
  paddr[1:0] are read by nothing.
- The repair route's own check (flow/route_check.py) counts a marker of no area (a
  line) among the nets that it routed and does not judge it, since the full detailed
  route leaves the same kind; only sign-off's DRC judges those.
- The repair route holds every other net as a special net, against whose wires the
  router checks no corner spacing, so it converges by checking and routing again: on
  top-route-10 it took 11 attempts (about 2.4 hours), on top-route-11 12 (attempts 2 to
  12 in 3 h 8 min). A net that two checks have named is
  routed from scratch in every later attempt, and two such nets met another held net in
  each of three attempts before the last. The router's check_drc also reported an M3
  corner spacing marker over a box of 14 um and not over one of 5 um, while the router
  ended its route with none (runs/top-route-10.rst).
- The final swap works to +3 ps of setup at SS because flat timing had read
  top-route-10 0.8 ps under the top's own figure. On the ECO revision of top-eco-4
  flat timing reads +1.5 ps against the flow's +3.7 ps, a gap of 2.2 ps, so the margin
  is not known to cover the gap on every build.
- The flow's repair stages time the scan enable on clk, whose hold checks to pclk are
  false, so only the port stage (flow/port_repeat.tcl) looks at its hold to pclk
  registers, once, on the repair route's database with the extraction's parasitics;
  nets that the post-route repair changed have none there (216 parasitics warnings on
  top-route-11). Flat timing and sign-off in shift mode judge it on the final
  parasitics. The stage's repeater rule (inputs without a port buffer, loads over 100
  um from the pin) was set from test_mode on top-route-11 alone.

The RTL figures of the top come from the bench at commit 0c3c0bb (`make
ci-function-top`, that is `signoff run signoff/lkup_top.toml --only
lock,design,bench,coverage,mutants`); the sign-off runs of top-route-10 and top-eco-3
measured the same bench figures on the RTL before 5b88c0c. The base top's layout
figures come from run top-route-10 and the ECO revision's from top-eco-3, with their
sign-off runs (recorded in runs/signoff.csv). Both layouts are of the RTL before commit
5b88c0c, so every layout figure of the top is open at the current RTL until run
top-route-11 and the ECO revision on it, run top-eco-4, are signed off.

| target | specification | lkup_tile | lkup_top base | lkup_top ECO | state |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, tile-route-6 (65163a9), recorded | PASS, top-route-10 (sign-off at 517c247), recorded | PASS, top-eco-3 (sign-off at 8013b8f), recorded | tile met; base and ECO met before 5b88c0c, open at the current RTL |
| throughput, bench workload | at least 1.8 keys a cycle | 1.958 | 1.958 | 1.958 (top-eco-3 sign-off) | met on the RTL |
| one repeated key on both lanes | 2 keys a cycle | 2.000 | 2.000 | 2.000 (top-eco-3 sign-off) | met on the RTL |
| latency, uncontended | at most 13 cycles | 11 | 11 | 11 (top-eco-3 sign-off) | met on the RTL |
| random inserts fail only above | 90% load | 93.1% to 94.5% (seeds 1 to 20), `python3 model/fill.py` | same | same | met |
| RTL coverage | 90% lines and branches | 98.9% lines, 96.8% branches | 99.5% lines, 97.7% branches | same RTL and bench | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (survivors 13, 20) | 29 of 30, 19 of 20 (survivors 27, 101) | same RTL | met |
| setup and hold, func and shift, SS, TT, FF | slack at least 0 | setup +81.7 ps func, +3,571.7 ps shift (SS); hold +9.9 ps (FF) | +3.7 ps setup, +6.8 ps hold (FF), shift setup +792.9 ps (SS), top-route-10 sign-off, estimates | +3.8 ps setup, +6.8 ps hold (FF), shift setup +793.1 ps (SS), top-eco-3 sign-off, estimates | met before 5b88c0c |
| scan_en in shift mode | 5 ns budget, timed | timed, worst shift path +3,571.7 ps at SS | timed, worst shift path (scan_en) +792.9 ps at SS, top-route-10 sign-off | timed, +793.1 ps (scan_en), top-eco-3 sign-off | met before 5b88c0c |
| key and result ready budgets | 563 ps |  | met, top-route-10 sign-off (constraints 19 of 19) | met, top-eco-3 sign-off (19 of 19) | met before 5b88c0c |
| key input, result output budgets | 500 ps (ECO 688 and 625 ps) |  | met, top-route-10 sign-off | met, top-eco-3 sign-off (res0_valid +20.4 ps) | met before 5b88c0c |
| signal slew and capacitance | Liberty limits | no pin over | no pin over, top-route-10 sign-off | no pin over, top-eco-3 sign-off | met before 5b88c0c |
| clock pin slew at TT | 60 ps | 48.4 ps | 50.9 ps, top-route-10 sign-off | 50.9 ps, top-eco-3 sign-off | met before 5b88c0c |
| port registers from the mean clock arrival | 62.5 ps | 35.2 ps | 44.0 ps (SS), top-route-10 sign-off | 43.4 ps (SS), top-eco-3 sign-off | met before 5b88c0c; not met at the current RTL: 63.3 ps (SS) in top-route-11's unfinished sign-off |
| static IR drop (estimate) | 0.4% tile, 1.6% top | 0.21% | 1.08% VDD, 1.04% VSS, top-route-10 sign-off | 1.08% VDD, 1.04% VSS, top-eco-3 sign-off | met before 5b88c0c |
| power at 800 MHz (estimate) |  | 32.4 mW | 263.7 mW with the eight tiles, top-route-10 sign-off | 263.7 mW, top-eco-3 sign-off |  |
| DRC and LVS | clean | clean (LVS traced) | clean (DRC on 512 of 2,556 windows, LVS traced), top-route-10 sign-off | clean (DRC on 512 of 2,556 windows, LVS traced), top-eco-3 sign-off | met before 5b88c0c |
| gate-level simulation | every run passes | passed | passed (24 of 24), top-route-10 sign-off | passed (24 of 24), top-eco-3 sign-off | met before 5b88c0c |
| SLVT share, routed | at most 35% | 0.3% | 1.0% of 49,315 cells (`make flow-top-check-routed`), top-route-10 | 480 SLVT cells of 49,315 in the netlist (1.0%), top-eco-3 | met before 5b88c0c |
| scan shift through every chain | every bit through | 4 chains, 0 errors | 16 chains, 0 errors, top-route-10 | 16 chains, 0 errors, top-eco-3 | met before 5b88c0c |
| hand-off SDC reference pins | those of the sign-off run | same pin in both modes (`make handoff-check`) | same pins in both modes (`make handoff-check`), top-route-10 | same pins in both modes (`make handoff-check`), top-eco-3 | met before 5b88c0c |
| flat timing over both levels (`make flat-timing`) | slack at least 0 |  | 4 of 4 sessions pass, setup +2.9 ps, hold +4.9 ps, top-route-10 at 517c247 | 4 of 4 sessions pass (`make flat-timing-eco`), setup +3.8 ps, hold +4.9 ps, top-eco-3 at 8013b8f | met before 5b88c0c |
| chip M7 tracks | free of this block's shapes |  | 0 shapes on a chip track (`make flow-top-check`), top-route-10 | 0 shapes on a chip track (`make flow-top-eco-check`), top-eco-3 | met before 5b88c0c |
| ECO: top cells added, resized or moved | at most 3% |  |  | 0.30% in sign-off; 75 of 49,323 (0.15%) by `make flow-top-eco-check` | met before 5b88c0c |
| ECO: result pins | east half of the north edge |  | east edge | 74 pins on M7 at the north edge, 637.968 to 694.032 um, in port order | met before 5b88c0c |
| cells | about 20,000 a tile, 18,000 top | 16,757 |  |  | size corrected, see runs/ |
| channels between tiles | at most 12 um |  | 10.008 um (floorplan unchanged) | same outline | met |
| tile starting utilisation | 52% | 52.1% at global placement |  |  | met |
| four-state check after reset | no unknown control output |  | none unknown, `make xcheck` at 5b88c0c | same RTL | met |

Figures that rest on the fakeram SRAM models, which are abstract and have a typical
view only, are estimates.

## Layout of the repository

| path | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench (12 runs, 37 to 44 s on the RTL) and its SRAM model with soft-error requests |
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
