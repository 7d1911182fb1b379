top-route-10: the top on the mended RTL, rebuilt from an empty folder
=====================================================================

The second layout of the RTL with the APB crossing copy and the mover's tried banks,
after top-route-9 was stopped in its repair route with its build folder lost. The
machine was replaced between the two runs, so both levels were built again from an
empty folder at commit ad4f81c, in one driver: the tile at eight threads
(``make flow-tile flow-tile-scan handoff-tile``) with the top's synthesis beside it,
then ``make flow-top flow-top-scan handoff-top`` at twelve threads. The repair route
runs with commits 697823d, ad4f81c and 0a27698 (below), which change no stage before it.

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

The checks fall more slowly than release-2's (74, 12, then 0): the same corner
spacing marker on M3 at 243.378 164.909 um (net12217 and net16335) stood in checks 3
and 4. Attempt 6, the last that REPAIR_ROUTE_ATTEMPTS allows, was running when the
working session ended, which stopped the run. Attempts 1 to 5 are kept in the build
folder's resume state (commit 0a27698), so ``make flow-top`` on the same folder
resumes at attempt 6; if that attempt is not clean, the stage fails and a later run
with a larger REPAIR_ROUTE_ATTEMPTS resumes after it. Nothing after the repair route
has run: the final extraction and swap, the scan shift, the hand-off views, flat
timing, the ECO revision, and every top sign-off.
