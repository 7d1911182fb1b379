top-route-10: the top on the mended RTL, rebuilt from an empty folder
=====================================================================

The second layout of the RTL with the APB crossing copy and the mover's tried banks,
after top-route-9 was stopped in its repair route with its build folder lost. The
machine was replaced between the two runs, so both levels were built again from an
empty folder at commit ad4f81c, in one driver: the tile at eight threads
(``make flow-tile flow-tile-scan handoff-tile``) with the top's synthesis beside it,
then ``make flow-top flow-top-scan handoff-top`` (twelve threads on the command line,
eight in each stage; see below). The repair route ran with commits 697823d, ad4f81c and
0a27698 in its first six attempts and with 8d26db7 from its restart (below); none of
them changes a stage before it.

The tile
--------

The tile took 24 minutes from synthesis to its hand-off files, and
``signoff run signoff/lkup_tile.toml -j 3`` (not recorded) on it read::

   SIGNOFF PASS lkup_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=2697.4 wire_length_um=1.4436e+05 power_mw=32.4 period_ns=1.25
            setup_slack_ns=0.081694 hold_slack_ns=0.009935 timed_endpoints=18001 exceptions=1

the figures of tile-route-6, which it repeats; its record check (17 of 17) compared
them with runs/signoff.csv. ``make flow-tile-check flow-tile-check-routed`` passed,
and the scan shift passed through all four chains.

The top up to global route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - figures
     - top-route-9
   * - synthesis
     - 84
     - 39,307 cells
     - 39,307 cells
   * - global placement
     - 1,233
     -
     - 1,357 s
   * - detailed placement
     - 273
     -
     - 279 s
   * - clock tree
     - 249
     - setup +31.6 ps (SS), hold +13.7 ps (SS), +11.7 ps (FF); 13 setup endpoints
       repaired, 1,932 hold buffers for 3,905 endpoints; 17,369 cells mirrored
     - the same slack and buffer counts
   * - global route
     - 1,248
     - no overflow (M2 31.4% used, M4 24.1%), 1,044,642 um; hold repair 577, then
       173 buffers; setup +30.1 ps (SS), hold +15.2 ps (SS), +15.0 ps (FF)
     - no overflow, 1,045,279 um; 597, then 82 buffers; +30.5, +15.3, +15.0

The clock-tree stage gives the same figures as top-route-9's, but the global route's
hold repair differs, so the two layouts differ from global route on; where the clock
tree first differs was not traced (release-2 found optimize_mirroring giving some
clock delay buffers other orientations from run to run).

Detailed route, extraction and post-route repair
-------------------------------------------------

Every top stage ran at eight threads after reading its libraries, although
``openroad -threads 12`` was on its command line: each stage sets its thread count
from the environment's FLOW_THREADS, which make exported at the global eight (the
logs read "Using 8 thread(s)"). The same held for every earlier top run; commit
e482d36 makes eight the top's default and passes each level's count to its
environment, so the stages' thread count after reading the libraries is unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - figures
     - top-route-9
   * - detailed route
     - 7,692
     - 25,160 violations after the first pass, then 4,256, 3,117, 96, 9, 9 and 0;
       peak 20.3 GB
     - 24,178, 4,123, 3,105, 100, 5, 5, 0 in 7,654 s
   * - extraction
     - 144
     - setup -20.7 ps (TNS -412.6) at SS; hold -11.7 ps at FF (TNS -37.8), 0.0 at SS
     - -22.3 (TNS -403.9); -23.5 at FF, -16.4 at SS
   * - post-route repair
     - 167
     - setup +5.5 ps, hold +6.4 ps (estimated, unrouted); one clock pin split
       (u_tile_s2/clk, 72.9 ps at SS, a BUFx8 halfway, 33.1 ps estimated); port
       registers' flavour trim in three rounds (37, 1, then 0 of 300 outside 45 ps of
       the mean, worst 50.6, 47.2, 44.1 ps); 7 drivers to the fastest flavour, 19
       buffers in 17 nets by repair_design; 10 hold cells; 30 cells new or resized,
       59 nets routed again by the stage's count, and 274 nets without wires at the
       repair route's start
     - +5.4, +5.1; 31 hold cells, 45 cells, 89 nets

The repair route
----------------

flow/route_changed.sh with every other net held, six attempts at most, each about 15
minutes of routing and 7 of checking:

.. list-table::
   :header-rows: 1

   * - attempt
     - router
     - check: violations between routed or rewired nets and others
     - other nets named
     - among routed nets alone
   * - 1
     - 1 M2 short against a held net (net17186, net21823), added for the next attempt
     - not run
     -
     -
   * - 2
     - clean
     - 68
     - 55
     - 0
   * - 3
     - clean
     - 24
     - 18
     - 1
   * - 4
     - clean; 1 net named by two checks routed again from scratch
     - 10
     - 7
     - 1
   * - 5
     - clean
     - 8
     - 7
     - 1, and 1 of no area (not judged)
   * - 6
     - clean (in the next working session, resumed with the stopped run's state)
     - 10
     - 6
     - 1, and 2 of no area (not judged)

The checks fell more slowly than release-2's (74, 12, then 0), and did not reach 0.
Attempt 6 was running when a working session ended; the next session found the build
folder kept, and ``make flow-top`` resumed the stage at attempt 6 (commit 0a27698),
which ended with 10 violations, so the stage failed after its sixth attempt. Two
causes were read off the checks:

- Each attempt routed all 276 changed nets again from the post-route database, so
  each met other held nets, whose wires the router sees as special wires without
  corner spacing: the nets that the checks named were new in each attempt (55, 18, 7,
  7, 6).
- A corner spacing marker on M3 at 243.378 164.909 um between net12217 and net16335
  stood in checks 3 to 6 while the router ended every attempt with none. The two M3
  shapes are 18 nm apart at their corners, under the kit deck's 20 nm corner rule
  (M3.S.6). A probe on attempt 6's database ran the router's check_drc over boxes
  around it: it reported the marker over boxes of 14, 34 and 50 um and not over one of
  5 um. Both nets were routed nets by then, so the check counted it as the router's
  own and named no net for the next attempt.

Commit 8d26db7 changes flow/route_changed.sh and its two scripts: after a checked
attempt, the next one starts from that attempt's database, and only the routed nets
that the check named lose their wires and are routed again (the held nets that it
named stay ordinary nets, as before); a marker with area among routed nets alone
names its nets the same way. REPAIR_ROUTE_ATTEMPTS and ECO_ROUTE_ATTEMPTS go from six
to ten. The changed scripts start the stage again at attempt 1 from the same
post-route database.

A probe beside it ran the router over the whole die, every net ordinary, on attempt 6's
database (not a flow stage): its first pass reported 556 violations at 40% of the die
after 15 minutes and 998 at 90% after 31 minutes, and it was stopped there. A second
probe made every net within 0.5 um of a rerouted net's guides an ordinary net (1,004
nets for net12217 alone): the router's first pass over them ended with 327 violations,
and it was stopped too; that way was not taken.

The repair route again (commit 8d26db7)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - routed
     - router
     - check: violations between routed or rewired nets and others
     - other nets named
     - nets to route again
   * - 1
     - 274 from the post-route database
     - 1 M2 short against a held net (net17186, net21823), as before
     - not run
     -
     -
   * - 2
     - 274 from the post-route database
     - clean
     - 68, as before
     - 55
     - 41
   * - 3
     - 41 on attempt 2's database
     - clean
     - 27 (1 among routed nets alone)
     - 22
     - 21
   * - 4
     - 21 on attempt 3's
     - clean
     - 27
     - 27
     - 12
   * - 5
     - 13 on attempt 4's
     - clean
     - 16
     - 13
     - 9
   * - 6
     - 10 on attempt 5's
     - clean
     - 13
     - 13
     - 5
   * - 7
     - 6 on attempt 6's
     - clean
     - 2
     - 2
     - 2
   * - 8
     - 2 on attempt 7's
     - clean
     - 2, both on net12231, routed again from scratch in attempts 7 and 8
     - 2
     - 1
   * - 9
     - 2 on attempt 8's
     - clean
     - 1 (_23980_, named by check 8 and moved by the router, against net11314)
     - 1
     - 1
   * - 10
     - 2 on attempt 9's
     - clean
     - 1 (_23980_ again, routed from scratch, against net13563)
     - 1
     - 1

The stage failed after its tenth attempt. Since the number of attempts is not among the
inputs of its resume key, ``make flow-top REPAIR_ROUTE_ATTEMPTS=14`` resumed it at
attempt 11, which routed _23980_ and one other net on attempt 10's database with the
router clean, and its check found no violation between the two nets and any other (72
markers among nets that kept their wires, not judged). The stage ended there. A net that two checks have named loses its wire in every later attempt
(the rule of commit 697823d), so _23980_ and net12231 were routed from scratch in
each attempt after their second naming and met another held net each time, around
x 225 to 245 um, y 147 to 166 um.


Final stage, scan shift and hand-off
------------------------------------

The same ``make flow-top flow-top-scan handoff-top REPAIR_ROUTE_ATTEMPTS=14`` went on
from the clean repair route:

.. code-block:: text

   final extraction       201 s
   final swap             121 s: 0 cells to the fastest flavour; 0 pins over their
                          electrical limits and setup 3.7 ps at the slow corner left
   final slow: setup WNS 3.7 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
   final fast: setup WNS 281.2 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   Design area 180240 um^2 77% utilization.
   scan shift: 16 chains, 96 bits each through 612 to 2,889 flops, 0 errors
   SCAN SHIFT PASS

These are the flow's own figures on the fakeram SRAM views, so they are estimates;
sign-off's are below. The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, an SDC a mode) were written to build/handoff/lkup_top. ``make flow-top-check``
and ``make flow-top-check-routed`` each passed all 24 of their checks (tile places and
orientations, channels of 10.008 um, pin sides, chip M7 tracks, signal and supply
layers, port and bank registers, SLVT share 0.0% of 42,365 cells, 10,309 scan flops,
supply pins), and ``make xcheck`` passed (no unknown control output in 382 clk and 47
pclk samples). The layout picture is runs/lkup_top_route.png.

Flat timing
-----------

``make flat-timing`` (OpenSTA over the routed top's and tile's netlists with their
extracted parasitics, at 517c247):

.. code-block:: text

   flat timing top SS func: setup 2.9 ps tns 0.0, hold 4.9 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top SS shift: setup 627.2 ps tns 0.0, hold 4.9 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top FF func: setup -, hold 6.8 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top FF shift: setup -, hold 6.8 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top: 4 of 4 sessions pass

Sign-off
--------

``signoff run signoff/lkup_top.toml -j 12 --record`` on this layout (started at 517c247,
with the tile's run of this rebuild in build/signoff/lkup_tile) gave SIGNOFF PASS in
5,598 s, and wrote its figures to runs/signoff.csv in place of top-route-8's:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2625 s
   PASS  slack        33 of 33 items passed, 3658 s
   PASS  drc          3 of 3 items passed, 4363 s
           note: the deck ran on 512 of the die's 2556 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5174 s
   PASS  routing      6 of 6 items passed, 5598 s
   figures: bench_keys_per_cycle=1.958 bench_idle_latency_cycles=11 bench_repeat_keys_per_cycle=2
            synth_cells=39299 die_area_um2=2.4798e+05 core_area_um2=2.3513e+05 cell_area_um2=8340.4
            wire_length_um=9.3887e+05 power_mw=263.69 period_ns=1.25 setup_slack_ns=0.003744
            hold_slack_ns=0.006762 timed_endpoints=55555 exceptions=14 excepted_endpoints=22758
            max_delays_ns=11.25
   SIGNOFF PASS lkup_top: 30 passed; not applicable: frozen, antenna, faults, record

Slack and power rest on the fakeram SRAM views and are estimates. ``make handoff-check
HANDOFF_CHECK_LEVELS="lkup_tile lkup_top"`` then passed: the reference pins of the
tile's and the top's hand-off SDC, both modes, are those of their sign-off runs.

The ECO revision on this layout, started
----------------------------------------

``make flow-top-eco handoff-top-eco flow-top-eco-scan`` at four threads (at cb91a41's
scripts) began beside the base's sign-off run, at low priority:

.. code-block:: text

   pins: 74 result pins on M7 at the north edge, 637.968 to 694.032 um, 0.768 um apart
   buffer: 74 cells new, moved or resized, of which 0 new; 0 removed
   buffer: 148 nets routed again, and 329 more on 275 cells beside the changed ones
   buffer: result outputs, setup 202.1 ps at the slow corner, hold 71.0 ps at the fast corner
   buffer: result ready, setup 159.3 ps at the slow corner, hold 40.9 ps at the fast corner
   buffer: key inputs, setup 50.9 ps at the slow corner, hold 87.6 ps at the fast corner

(the buffering stage's estimates, on global routes). The detailed route of the changed
nets (flow/route_changed.sh) ended its first attempt with a check of 30 violations
against 21 other nets and 15 nets to route again. The build was then stopped, to leave
the cores to the base's sign-off run, since the revision's own sign-off (about 1.5
hours) could not end in the working session; a second make at eight threads had
meanwhile started the stage again under another resume key, which removed the first
attempt's resume state. The pins and buffering databases are kept in the build folder.
