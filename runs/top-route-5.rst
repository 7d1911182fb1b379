Top rebuilt with the queue beside the grant registers and the post-route repair by flavour
========================================================================================

The top was rebuilt from synthesis with ``make flow-top`` at twelve threads in every
top stage, on a machine whose build folder started empty, so the tile was rebuilt
first (eight threads) and signed off again. The floorplan and flow settings are those
of commit 843be49, and the post-route repair those of commit 63d5366. Each change
came from a miss of top-route-4:

- **Setup on the request keys.** The queue's entry storage (808 flops and 8 entry
  clock gates of u_queue: keys, contexts, bank numbers and buckets) is fixed by the
  floorplan stage as a block of 21.6 x 54.5 um, a column per entry, west of the grant
  registers at the spine's centre. In top-route-4 the queue stayed beside the key pins
  and the slot-to-request-key path ran from the centre to the queue and back east,
  585 um of wire.
- **The core reset synchroniser** (u_core_reset_sync) is fixed 6 um east of the
  spine's centre. With the queue moved alone, global placement read +5.3 ps on the
  queue's key-ready flags, which the synchroniser at the south edge pulled; with it at
  the centre, +81.2 ps.
- **Clock slew.** The far-leaf reach is 40 um (was 50): the pclk leaf that drove ten
  APB registers 41 to 49 um away read 60.015 ps at TT in top-route-4's sign-off probe.
- **Post-route repair on** (post_route_repair 1), by flavour: see below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - +81.2
     -
     - top-route-4: +34.9; 2,244 s
   * - clock tree
     - +33.4
     - +15.9 (SS), +12.5 (FF)
     - top-route-4: +27.6 and +8.2 (FF)
   * - global route
     - +9.8 (scan_in[2] to g_bank[1].u_bank_port.req_slot[1]_reg/SI, 680.6 um);
       functional +27.8 (port1_data[33]_reg to u_queue.entry_banks[127]_reg)
     - +15.0 (FF)
     - no overflow, 16.2% used; 118 registers and clock gates on leaf buffers of their
       own, 67 delay buffers on 41 clock gates and port registers, 797 hold buffers;
       4,601 s at twelve threads (top-route-4: 1,591 s); the global route after the
       hold repair ran extra passes against overflow (GRT-0101), and the last setup
       repair started at -14.8 ps on u_merge.ue_total[1]_reg/SI
   * - detailed route
     -
     -
     - 29,649 violations after the first pass (top-route-4: 26,080), 4,594 s of wall
       time, peak 18,773 MB; stopped by hand in the second pass (30% of the die
       after 32 minutes, 23,184 violations), at a pace that would not end in
       the time left, to free the machine for top-place-3

An earlier attempt of this build, from the same settings (top-route-5a), gave the same
figures to global route (+81.17 ps at global placement, +33.4 ps and +15.9 ps after the
tree), so the stages repeat at twelve threads. Its detailed route was lost with the
machine it ran on, before it ended.

The post-route repair by flavour
--------------------------------

The repair stage (flow/post_route.tcl) now reads the routed database before fill.
With the fill placed, the router's own check (drt::check_drc) finds about 2,000
violations over the routed top, 260 of them in a 100 x 80 um window of top-route-4
(EolKeepOut 159, metal spacing 41, corner spacing 33, end of line 21, minimum width
6), also once the fill is removed, where the same window of the database before the
fill has none. A trial of the repair on top-route-4's extracted database (post-route-2,
four threads) took setup from -28.5 to +8.2 ps with ten SLVT swaps and hold from +0.4
to +5.3 ps with nine HB1 delay cells, and its first routing pass ended with 2,121
violations, which the window probe above traces to the fill; it was stopped there at
about 22 GB.

Routing after a repair is slow on a routed level: every pass of the router works
through the whole die, clean or not. A trial on tile-route-5's routed database
(post-route-3, three threads, with a 12 ps hold margin so that the stage had work)
added 11 delay cells and routed 22 nets again: pin access took 4 minutes, the first
pass 18.6 minutes (126 violations left, between the new cells and the wires over
them), and the second pass had reached half of the die after 12 minutes when it was
stopped. At the top that is an hour or more a pass.

The stage therefore first tries to close each miss without new cells: a flavour swap keeps the
cell's layout and its extracted wires, so nothing is routed again.

- Setup: the slowest stage of the worst path moves to SLVT, one cell at a time
  (as before).
- Slew and capacitance: the driver of each pin over its limit moves to SLVT, unless
  that breaks the hold margin at its output or, for a register, at its own inputs.
- Hold: the cells of each endpoint's worst path under the 5 ps margin, from the
  endpoint back, move to RVT while the setup through each keeps a 10 ps guard;
  registers, clock gates and the clock network keep their flavour.

Delay cells (hold) and repair_design (electrical) are kept for what is left, and only
then does the stage route. On tile-route-5's database with no miss the stage ends in
80 s and changes nothing (post-route-4). With a 200 ps slew limit and a 12 ps hold
margin set for the trial (post-route-3b, stopped before routing), 23 drivers went to
SLVT, 9 hold-path cells to RVT, and 5 endpoints still took delay cells. The first
try of that trial ended in a segmentation fault in get_property on a path that the
next path search had freed; each path is now read out as soon as it is found. The
stage has not yet run on a top database.

What stopped the build
----------------------

Global route took 4,601 s against top-route-4's 1,591 s: both of its global routes
needed extra passes against overflow (GRT-0101; 11 passes after the first, about 20
after the repairs), and ended with none. Usage is 16.2% over all layers (top-route-4:
15.4%), 29.6% on M2. The first pass of the detailed router left 29,649 violations,
14% more than top-route-4's, most on M2 to M4 (end-of-line keep-out 9,398, metal
spacing 4,983, shorts 4,248), and its second pass covered a fifth of the die in its first
22 minutes, a pace at which the run would have outlasted top-route-4's whole detailed route (7,595 s).
Both point to local crowding. A rough measure on the global route database (a probe
script outside the flow: the length of each net's M2, M3 and M4 guides, summed in the
10 um bin of the guide's centre) puts the fixed block of the queue's storage (816
cells, x 325.9 to 348.8 um, y 149.0 to 206.0 um) at three to five times the spine's
mean on each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - queue block's bins, mean (max), um
     - spine's other bins, mean, um
     - the spine's densest bins (x, y of their lower left corner, um)
   * - M2
     - 1,825 (2,150)
     - 580
     - 3,249 at (150, 180), 2,674 at (140, 170), 2,394 at (150, 170)
   * - M3
     - 2,076 (2,439)
     - 441
     - 2,530 at (350, 170), 2,490 at (300, 150), 2,458 at (300, 160)
   * - M4
     - 1,409 (1,862)
     - 459
     - 3,640 at (530, 140), 2,927 at (520, 150), 2,774 at (210, 150)

.. image:: lkup_top_global_route_5.png

The picture (flow/picture.py on top-route-5's global route database, written by hand
with the flow's own two commands for pictures; tiles blue, spine cells green) shows
why. The spine's logic sits in one dense cluster of about 140 um around the spine's
centre (x 270 to 410 um), with a small second one near x 570 to 615 um, and most of
the spine's 702 um width holds few cells. The queue block, the grant registers and
the reset synchroniser are all fixed at the centre, and the picture shows the rest of
the logic gathered around them.

So the queue block is crowded, but it is not the only crowded place: the key side
at x 140 to 150 um and the south edge of the spine at x 520 to 540 um carry more on
M2 and M4. The measure counts demand, not the router's capacity left after the grid
and the blockages, and was not compared with top-route-4's database, which this
machine does not hold. The global route's own congestion map and the detailed
router's violations by place are the next things to read. Global placement packs the
cluster to its density target, 0.60 (place_density in the top's settings), while
the spine has room to spare; a lower target spreads the cluster along the spine at
the cost of longer wires from the centre, where global placement had 81 ps of setup
to spare. That is the change to judge at global route, by its overflow passes and
its run time, in the next build. No figure after global route exists for this
build, so top-route-5 has no extracted timing and no sign-off.

A placement trial: top-place-3
------------------------------

Global placement alone was run again on top-route-5's scan database with the density
target at 0.45 instead of 0.60 (a copy of the top's settings outside the repository,
flow/global_place.tcl at twelve threads, 2,007 s). Setup after global placement is
+62.9 ps (top-route-5: +81.2 ps), and the cluster widens from about 140 um to about
170 um (x 256 to 427 um) at a visibly lower density:

.. image:: lkup_top_place_3.png

(flow/picture.py on the trial's global placement database.) The trial stopped at
global placement: neither its global route nor its routing demand was measured, so
whether 0.45 removes the overflow passes and the router's slow passes is not known.
The setting in the repository stays at 0.60.
