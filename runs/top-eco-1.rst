Top ECO revision, first trials on top-route-3
=============================================

The ECO revision moves the result lanes to the east half of the north edge and
raises the key input and result output budgets to 688 and 625 ps. Its stage
(eco/eco.mk, included by the Makefile since commit 23ae567) was tried on a copy of
top-route-3's routed database at four threads, with the top's make rules and the
ECO's output folder overridden::

    make -f flow/flow.mk -f eco/eco.mk FLOW_THREADS=4 ECO_BASE=<copy of top-route-3> \
        ECO_BUILD=<trial folder> ECO_TILE_NETLIST=<copy of tile-route-5>/final.v \
        flow-top-eco flow-top-eco-scan flow-top-eco-check flow-top-eco-check-test

The stage moves the pins by OpenDB script (eco/pins.py), moves and sizes the port
buffers and takes hold cells off the input paths (eco/buffer.tcl), routes the
changed nets (eco/route.py), and then extracts with the flow's own script. Trial A
is the first build that went through. Trial B also takes hold cells off the key
input paths, and trial C does so with a wider hold margin.

Pins and M7
-----------

The 74 result pins stand on M7 at the north edge from 637.968 to 694.032 um, 0.768
um (12 tracks) apart, in the base revision's order, on tracks that are neither the
chip's nor under the supply via stacks. A first placement centred on the channel
between u_tile_n2 and u_tile_n3 (498 to 554 um) needed 80 repeaters and read
-174.6 ps of setup on the ready paths on the global routes, because res0_ready and
res1_ready had only 22 ps in the base revision. The group now ends 2 um short of
the east end of u_tile_n3, above the result port registers, and no net needs a
repeater. The port buffers, BUFx2 in the base revision, drove the M7 wire over the
tile with a 430 ps slew at the pin, and are now BUFx6f below their pins.

The global router did not take the nets over the tile on M7. It first routed all of
them round u_tile_n3 through the 6 um die margin on M5 and M6. Three causes were
found one at a time:

- with M8 outside the routing layers, the router left M7 over a tile unused. The
  revision's global routes now reach up to M8, whose capacity is set to zero;
  detailed routing stays within M7,
- the base revision's 25% reduction of M7 capacity left the opened tracks with
  none, so the revision sets it to zero,
- the router counts each chip track's obstruction as blocking its neighbours too,
  and so found room for 10 of the 74 nets. Those obstructions are set aside over
  the pin group while the router builds its grid, and put back before detailed
  routing, which keeps to them.

Windows of three tracks round each pin gave no M7 route at all, so the base
revision's blockage is opened over the pin group alone, from 637.856 to 694.144 um.
73 of the 74 nets then run north on M7 over u_tile_n3 (10,705 um of M7 wire in the
ECO's routes). res1_ready, nearest the east end, still goes up the die margin.

Hold cells and routing
----------------------

The new M7 wire adds delay to the ready inputs at both corners, and the key inputs'
budget rises by 188 ps. In trial A key0_valid reached port_valid[0]_reg through four
hold cells and missed setup by 46.8 ps after extraction (key1_valid by 40.8 ps),
with 74.2 ps of hold slack at FF. Hold cells that the base revision put on the ready
and key paths are now taken out where every path through them keeps a hold margin
on the global routes. The resizer refuses to remove them (RSZ-0097), so the stage
moves their loads to the driving net.

- Trial A took 5 cells off the ready paths, with a 15 ps margin.
- Trial B also took 2 of the 4 cells off each key valid lane. Its global routes
  left 36.6 ps of hold on the key inputs, but extraction gave -7.8 ps on key1_valid
  to port_valid[1]_reg.
- Trial C takes a cell out only where 60 ps would be left, and otherwise makes it
  the smallest hold cell that keeps that margin: 5 cells out and 4 smaller.

A plain incremental detailed route worked through the whole die and passed 17.4 GB
within its first iteration, with other large runs on the machine, and was stopped.
The stage now holds every net that keeps its wires as a special
net, with its wires as special wires, and restores them afterwards. The first such
run ended in a segmentation fault while the router wrote its access points back
(updateDbAccessPoints). With the base revision's access points cleared first, the
495 changed nets routed in 815 s at 9.2 GB peak, and the violations went 172, 11,
13, 2, 2, 0 (trial B: 497 nets, 855 s, 165 to 0). DRT-1231 did not occur, so the
stage's retry on it has not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - trial A
     - trial B
   * - cells added, removed, resized, moved (own check)
     -
     - 0, 5, 74, 74: 79 of 48,556 (0.16%)
     - 0, 9, 74, 74: 83 of 48,556 (0.17%)
   * - setup WNS SS, extracted
     - -3.0 ps
     - -46.8 ps (key0_valid to port_valid[0]_reg), 5 endpoints
     - -2.2 ps (top-route-3's slot1_entry[2]_reg path)
   * - key inputs, worst setup SS
     - (500 ps budget)
     - -46.8 ps
     - +99.9 ps (key0_data[50])
   * - result outputs, worst setup SS
     - +101.8 ps
     - +34.1 ps (res0_valid, from the core reset synchroniser)
     - +34.1 ps
   * - result ready, worst setup SS
     - +21.7 ps
     - +50.1 ps (res1_ready to u_reorder.g_stage[3].data[8]_reg)
     - +49.9 ps
   * - hold WNS FF (TNS)
     - -8.1 ps (-8.1)
     - -8.1 ps (-8.1), top-route-3's u_mover.revisit_q_reg
     - -8.1 ps (-15.8), and -7.8 ps on key1_valid to port_valid[1]_reg
   * - detailed route
     -
     - 495 nets, 815 s, 9.2 GB, 0 router violations (sign-off: 30)
     - 497 nets, 855 s, 9.2 GB, 0 router violations
   * - own checks, scan shift
     -
     - all passed, SCAN SHIFT PASS
     - all passed, SCAN SHIFT PASS

The result output and ready figures of top-route-3 were timed with the revision's
SDC on its own parasitics, as a reference. All trial figures are the flow's
extracted reports (extract_corners.rpt, extract.paths), and those that cross a
fakeram macro are estimates.

The project's own checks (scripts/check_eco_top.py) passed on both trials, on
trial A as follows::

    PASS  changed cells: 79 of 48556 cells (0.16%, at most 3%): 0 added, 5 removed, 74 resized, 74 moved; registers added [], tiles changed []
    PASS  result pins: 74 pins on M7 at the north edge between 356.064 and 696.072 um, in port order; 0 misplaced []
    PASS  chip tracks blocked: 3657 of 10971 M7 tracks, 0 without an obstruction over the die
    PASS  chip tracks free: 0 shapes of this block on a chip track []

Its self-test damages the revision's database in memory, once for each check, and
each check failed on its damage (1,456 more cells moved, a result pin moved to 10 um,
a chip track's obstruction removed, a VDD shape on a chip track). Scan shift through
all 16 chains of each trial's netlist passed (SCAN SHIFT PASS). The layout picture
(lkup_top_eco_route.png, trial A) shows the tiles, the cells and the supply straps
only, as the base revision's does, and so not the moved pins and their wires.

Sign-off
--------

The ECO's configuration was run on trial A's files, with its [vars] pointed at the
trial folders from the command line (the committed file unchanged)::

    signoff run signoff/lkup_top_eco.toml -D eco=<trial A> -D base=<copy of top-route-3> \
        --out <sign-off folder> -j 6 -v

It had not ended when this record was written: DRC had finished 232 of its 512
windows after 90 minutes, and levels, goals, record and faults had no verdict yet.
The checks that had ended::

    PASS  frozen       4 of 4 items passed, 381 s
            pass ports: 0 changes
            pass logic: 0 changes
            pass clock_tree: 0 changes
            pass outline: 0 changes
    PASS  gatesim      24 of 24 items passed, 856 s
    PASS  sdc          21 of 21 items passed, 2636 s
    PASS  lvs          7 of 7 items passed, 3006 s
    FAIL  routing      5 of 12 items passed, 5009 s
            pass opens: 0 of 49407 signal nets open
            pass shorts: 0 shorts
            fail rules/Corner_Spacing/M3: 10 in .../routing/violations.txt: _07521_ and _17464_ at 686.007 181.919 um, ...
    FAIL  slack        30 of 33 items passed, 1746 s
            fail setup/func/SS: -0.047079 ns (at least 0), key0_valid to port_valid[0]_reg/D; 5 of 22094 endpoints miss, by 0.1131 ns in all
            fail hold/func/FF: -0.008058 ns (at least 0), u_mover.path_count_q[2]_reg/QN to u_mover.revisit_q_reg/SI; 1 of 21666 endpoints miss, by 0.008058 ns in all

Also passed: lock, rebuilt, size, design, structure, bench (16 of 16), equiv,
coverage, crossings, rtl, grid, placement, macros, mutants, parasitics, corners,
exceptions, constrained and power. antenna is not applicable. electrical, clocks and
ir failed on top-route-3's own misses (2 pins over the slew limit at place14556/A and
place14555/A, 0.352 ns; port skew 75.6 ps at g_bank[13].u_bank_port.req_valid_reg;
clock slew 116.2 ps at u_apb.handshake_q[2]_reg/CLK; static IR drop 3.03% on VDD
at u_tile_s2 and 2.82% on VSS at u_tile_s3, an estimate), with the same figures as in
top-route-3's own run. The setup miss is the key input path that trial B repairs.

The routing failure is the revision's own. Sign-off found 30 rule violations on M2,
M3 and M4 (corner spacing 15, end-of-line keep-out 12, end-of-line spacing 2, metal
spacing 1), all in the east end of the spine between x = 560 and 695 um, each
between a rerouted net and a held one (for example the port buffer nets net16700 and
net16758 against _07629_ and _07605_, and one against the clock net
clknet_3_5_0_g_bank[7].u_bank_port.launch_clk). The router, which saw the held
nets' wires as special wires, reported none. top-route-3 passed this check.

The port budgets bind: an early run (``--early`` on top-route-3's database) with the
revision's SDC passed sdc, and with the key inputs at 600 ps and the result outputs
at 560 ps in a scratch copy of the SDC it failed::

    fail input_delay/func: key0_data[0], key0_data[10], key0_data[11] and 127 more: [0, 0.6] ns as written at SS (min at most 0, max at least 0.688)
    fail output_delay/func: res0_data[0], res0_data[10], res0_data[11] and 69 more: [0, 0.56] ns as written at SS (min at most 0, max at least 0.625)

The 130 key inputs got the 688 ps entry and the 72 result outputs the 625 ps entry.
Trials B and C have not been through sign-off.

Open
----

- The held-net route leaves spacing violations against the held wires (30 in
  trial A). The nets whose wires lie in the changed nets' guides must be routed with
  them, or a plain incremental detailed route must follow where memory allows; the
  same applies to trial B, whose routing was not judged.
- Trial C's detailed route, extraction and checks did not run: the route waited
  for 20 GB of free memory, which other runs held, and was stopped. Its
  global routes read 124.1 ps of setup and 58.2 ps of hold on the key inputs, and
  135.5 and 65.8 ps on the ready inputs. Trial B's hold miss on key1_valid (-7.8
  ps) stands until then.
- res1_ready runs up the east die margin, not over the tile on M7.
- The stage's retry on DRT-1231 has not been exercised.
- The trials start from top-route-3, whose own misses (setup -3.0 ps, hold -8.1
  ps, slew, clock slew and port skew, IR drop) carry over unchanged. lkup_top_eco
  has no pending rows, so the sign-off verdict is FAIL while they stand.
- Flat timing was not run on the revision.
