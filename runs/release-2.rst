release-2: make signoff from a clean checkout, with the release bars
===================================================================

Commit ad13306, cloned afresh, with build/ a link to an empty folder, and
``make signoff SIGNOFF_RELEASE=1``: every sign-off run under signoff's release bars
(``--release``: an open item fails, and the record check compares the run's figures with
runs/signoff.csv, within 2%, a slack within 2% of the period). The tile at eight threads,
the top at twelve (TOP_FLOW_THREADS), sign-off at six cores a run, the base top's and
the ECO revision's side by side.

Three invocations on the same checkout and build folder:

1. 03:26 UTC on 2026-12-25, ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``. The tile
   was built in 25.8 minutes, but its sign-off ended at once with::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   signoff does not take --record with --release. The other sign-off runs would have
   ended the same way, so the run was stopped at 04:28, in the top's global route.
   scripts/make_signoff.sh now refuses the two options together (commit after ad13306;
   the checkout of this run keeps ad13306).
2. 04:29 UTC, ``make signoff SIGNOFF_RELEASE=1``. The stages already built (the tile, and
   the top up to its clock tree) were valid by content and were not run again; every
   step of make signoff, the tile's sign-off included, ran again. It failed at 08:43 in
   the top's final stage (below).
3. 09:10 UTC, after ``git pull`` in the same checkout to commit 899d385 (the post-route
   repair's parasitics source and margins, six route attempts; below), ``make signoff
   SIGNOFF_RELEASE=1``. make rebuilt by content: the post-route repair and everything
   after it at the top, and every step of make signoff, the tile's sign-off included.
   The stages before the post-route repair were not run again; their inputs are the same
   in content at 899d385 as at ad13306.

So this is not one uninterrupted run: the top's stages up to extraction come from the
second invocation at ad13306, the rest from the third at 899d385. No stage's inputs
differ between what was built and what 899d385 would build from an empty folder; a run
from an empty folder takes about nine hours here, longer than the time that was left.

Changes since release-1
-----------------------

- flow/route_changed.sh and flow/route_changed.py: an attempt whose router ends with
  violations that name held nets adds those nets to the retry list, and the next attempt
  routes them as ordinary nets (release-1 stopped on two such M2 shorts). Tried on the
  tile's routed database with the wires of 200 nets removed, and with a scratch copy of
  route_changed.py that cuts the router to its first pass so that it must end with
  violations: attempt 1 ended with 82 violations and added 23 held nets, attempt 2 with
  51 and added 6, and attempt 3 ran with the 29 nets ordinary (stopped there; the cut
  router cannot converge).
- flow/report_corners.tcl, flow/post_route.tcl and flow/final_swap.tcl update timing in
  full (``sta::find_timing_cmd 1``) before they read worst slack, which went stale after
  the post-route repair's edits in top-route-8 (-809.9 ps printed, +8.4 ps after a full
  update). final_swap.tcl so changed, on top-route-8's final database, reads setup
  +11.1 ps at SS and hold +4.6 ps at FF, as recorded.
- scripts/make_signoff.sh: ``SIGNOFF_RELEASE=1``; the ECO sign-off on
  ``SIGNOFF_JOBS_ALONE`` cores when it runs alone after the base top's (with
  ``SIGNOFF_RECORD=1``); the base top's sign-off waits for the tile's in the background,
  so that the ECO build does not wait for it.

The clock-tree stage does not repeat
------------------------------------

release-1 found that the top's clock-tree stage mirrored 17,058 cells where
top-route-8's had mirrored 17,057. Two probes on top-route-8's detailed-placement
database (scratch run folders, not part of the flow):

- flow/cts.tcl run twice side by side at twelve threads: both logs read "Mirrored 17058
  instances", and the two logs are identical apart from run times. The two databases have
  the same cells at the same places and the same connections, but two of the 198 clock
  delay buffers have other orientations: delaybuf_179_clk R180 against MX, and
  delaybuf_180_clk MX against R180. Against top-route-8's clock-tree database, five delay
  buffers differ in orientation (delaybuf_179, 180, 182, 183 and 184), nothing else.
- detailed_placement and optimize_mirroring run again on one of those databases, twice
  at one thread and twice at twelve: all four results are the same.

So the difference lies in the orientations that optimize_mirroring gives to delay
buffers in a chain, where either choice may give the same wire length, and it does not
show in every run. Nothing in the flow was changed for it: a release build is judged as a
new layout, with its own recorded figures.

The tile under the release bars
-------------------------------

Before this run, ``signoff run signoff/lkup_tile.toml --release -j 3`` on the working
build of the tile (the GDS of tile-route-5, in the working tree)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lkup_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project has no open item, no extra bench and no fault that only a release runs, so the
release bars passed the tile as the ordinary run did. CI (.ci/run on a clean clone of
ad13306, empty HOME) passed 7 of 7 steps in the same hour.

Why the top's detailed route takes over two hours
-------------------------------------------------

The router's report after its second pass on top-route-8's build (4,143 violations) puts
1,536 of them in the 100 by 50 um at x 250 to 350 um, y 150 to 200 um, and 3,185 (77%) in
the 200 by 150 um at x 200 to 400 um, y 100 to 250 um: the queue, matcher and grant
logic about the spine's centre. The commonest kinds are end-of-line keep-out on M2
(1,023), metal spacing on M3 (882) and end-of-line keep-out on M4 (345). During this
run's second pass the load average of the machine stayed near 7 with the router at twelve
threads: its later passes work on few, crowded windows, so threads wait. Nothing was
changed for it; a lower placement density in that cluster would change the layout.

The base top in this run
------------------------

Synthesis to detailed placement and chain stitching gave the same databases, byte for
byte, as top-route-8's build. The clock-tree stage mirrored 17,058 cells, as in
release-1; its database has the same orientations as the second of the two probe runs
above. From there on the run repeated release-1 as far as the logs show: the same
figures after global route, the same router violation counts after each pass (22,782,
4,249, 2,987, then to 0), and the same extracted slack.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup at SS (ps)
     - hold (ps)
   * - global placement
     - 1,280
     -
     -
   * - clock tree
     - 228
     - +29.6
     - +14.9 (SS), +13.4 (FF)
   * - global route
     - 1,550
     - +30.4
     - +26.0 (SS), +15.0 (FF)
   * - detailed route
     - 8,883
     -
     - 0 violations
   * - extraction
     - 135
     - -10.1 (TNS -44.8)
     - -8.1 (FF, TNS -20.4)
   * - post-route repair
     - 144
     - +14.3, read after a full timing update (release-1 printed the stale -861.7)
     - +5.0; 18 hold cells, 35 cells new or resized, 73 nets routed again

The repair route
----------------

flow/route_changed.sh, every other net held, four attempts at most:

.. code-block:: text

   attempt 1  route: Short on M2 at 294.4750 150.0660 um: _14711_ net22179
              route: Short on M2 at 310.0590 178.5060 um: _09837_ net22181
              route: the router ended with 2 violations, see build/flow/lkup_top/repair_route_drc.rpt;
                     2 held nets that they name added for the next attempt
   attempt 2  router clean; route_check: 34 violations between routed or rewired nets and others,
              24 of those others (corner spacing on M3 against held nets)
   attempt 3  26 nets ordinary; router clean; route_check: 4 violations between routed or rewired
              nets and others, 4 of those others
   attempt 4  30 nets ordinary; router clean; route_check: 0 violations between routed or rewired
              nets and others; the stage passed

Release-1 stopped on the two shorts of attempt 1, which are the same here (the layout
repeats release-1's). Routing the two held nets as ordinary nets removed them in
attempt 2.

Where the second invocation stopped
-----------------------------------

The final stage (extraction of the repaired route, then flow/final_swap.tcl) failed at
08:43 UTC::

   max slew
   wire17051/A                           320.00  365.88  -45.88 (VIOLATED)
   output16861/A                         320.00  332.67  -12.67 (VIOLATED)

   final_swap: output16861/A over its electrical limit; _34698_ from INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL, slew 292.3 ps
   final_swap: wire17051/A over its electrical limit; wire22199 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slew 350.8 ps
   final_swap: 2 cells to the fastest flavour; 1 pins over their electrical limits and setup 14.2 ps at the slow corner left
   Error: final_swap.tcl, 134 final_swap: pins over their electrical limits left: wire17051/A

A probe on the repair route's database with the final SPEF (a scratch session, not part
of the flow) reads the net: net22182, driven by wire22199 (BUFx2_ASAP7_75t_L, at 523, 15
um), one load, wire17051/A (BUFx6f_ASAP7_75t_L, at 353, 33 um), 25.9 fF of wire and
27.0 fF in all. wire22199 is a wire buffer that the post-route repair inserted on this
layout, and its nets (net2217x to net2218x) are those that the repair route routed, the
two shorts of attempt 1 among them. A BUFx2 driving about 190 um of wire is over the
slew limit at SS in any flavour; the post-route repair chose that size on its own
estimate of the wire. Why its estimate passed the size was not traced then (see below).
final_swap.tcl changes flavours only, which keep the layout, so it cannot fix a driver
that is too small, and it failed the stage as written.

make signoff ended::

   build-tile               pass
   signoff-tile             pass   (SIGNOFF PASS lkup_tile under --release: 28 passed; lock N/A outside the working tree)
   flow-tile-check          pass
   flow-tile-check-routed   pass
   build-top                FAIL
   signoff-top              FAIL (not run: build-top failed)
   ...                      (every later step not run)
   make signoff: FAIL (08:43:09)

Why the post-route repair chose a BUFx2
---------------------------------------

The second invocation's post-route log prints, just before repair_design::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage reads the extracted parasitics with read_spef, which feeds the timer but gives
the resizer no parasitics source of its own. The nets that insert_buffer and
repair_design made were then timed on the library's wire load model, without the wire's
length: repair_design saw no slew problem in a BUFx2 driving about 190 um. Two probes on
the second invocation's repair-route database with the final SPEF (scratch sessions, not
part of the flow):

- with the placement estimate on every net (estimate_parasitics -placement), net22182
  reads 32.6 fF of wire and 345 ps of slew at wire17051/A, over the limit; the routed
  net has 170 of its 202 um on M2, the most resistive layer, and reads 366 ps;
- with ``est::set_parasitics_src placement`` after read_spef, worst setup (+14.2 ps) and
  net22182's extracted 25.9 fF stay as read, so the extracted nets keep their
  parasitics; repair_design then found three slew violations and buffered that net with a
  BUFx12f_ASAP7_75t_R, 62 ps estimated at wire17051/A.

Commit 899d385 sets that source in flow/post_route.tcl after read_spef, raises
repair_design's slew and capacitance margins from 10% to 20% (the estimate takes the
layers' mean RC, 6% under the routed M2 run above, and legalisation moved a new cell up
to 48 um in the second invocation), and lets the repair route take up to six attempts
(REPAIR_ROUTE_ATTEMPTS; the ECO's route, ECO_ROUTE_ATTEMPTS, likewise).

The third invocation
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - figures
   * - post-route repair
     - 206 s
     - before: setup -10.1 ps, hold -8.1 ps; 8 drivers to the fastest flavour; repair_design
       found 62 slew violations at the 20% margin and inserted 67 buffers in 62 nets;
       after: setup +16.3 ps, hold +5.0 ps, 18 hold cells; 86 cells new or resized,
       170 nets routed again (220 with those whose wires cross a box edge on a pin)
   * - repair route
     - 09:14 to 11:44 UTC
     - clean in attempt 4 of 6 (below)
   * - final (extraction and final swap)
     - 213 s and 141 s
     - 0 pins over their electrical limits, no cell swapped; setup +15.7 ps at SS,
       hold +1.5 ps at FF, +19.2 ps at SS

.. code-block:: text

   attempt 1  route: Short on M2 at 304.6630 176.7960 um: _31130_ net13071
              route: the router ended with 1 violations, see build/flow/lkup_top/repair_route_drc.rpt;
                     1 held nets that they name added for the next attempt
   attempt 2  router clean; route_check: 74 violations between routed or rewired nets and others,
              58 of those others
   attempt 3  router clean; route_check: 12 violations between routed or rewired nets and others,
              9 of those others (8 corner spacing on M3, 4 end-of-line on M4)
   attempt 4  68 nets ordinary; router clean; route_check: 0 violations between routed or rewired
              nets and others; the stage passed

The four attempts took 2 h 30 min in all, each with its check (220 nets to route, where
the second invocation's four took 66 minutes with 73).

After the final stage, make signoff ran in the third invocation:

.. code-block:: text

   build-tile               pass   (nothing to rebuild)
   signoff-tile             pass   SIGNOFF PASS lkup_tile: 28 passed; not applicable: lock, frozen, antenna,
                                   rebuilt, levels, faults (record 17 of 17)
   flow-tile-check(-routed) pass
   build-top                pass   (final, GDS, picture, scan shift: SCAN SHIFT PASS, 16 chains, 0 errors; hand-off)
   flow-top-check(-routed)  pass   (SLVT share 0.9% of 49,107 cells)
   xcheck                   pass
   flat-timing              pass   4 of 4 sessions; setup +14.4 ps (SS func), hold +1.5 ps (FF)
   build-top-eco            pass   (ECO route clean in attempt 5 of 6; final swap: 0 cells, setup +5.1 ps at SS)
   flow-top-eco-check       pass   79 of 49,115 cells (0.16%) changed; 74 result pins on the north edge in port order;
                                   0 shapes on a chip track
   flow-top-eco-check-test  pass   (each check fails on its bad input)
   flat-timing-eco          pass   4 of 4 sessions; setup +4.9 ps (SS func), hold +1.5 ps (FF)
   signoff-top              FAIL   (below)
   signoff-top-eco          FAIL on clocks, as the base: slot1_entry[0]_reg/CLK 60.917 ps at TT, 1 of 10151
                            pins; frozen, slack, electrical, IR, LVS, power, gatesim and the rest passed up to
                            3,772 s; routing, DRC and the record check were still running when the run was
                            stopped

The ECO route would have failed with the four attempts of commit ad13306: its checks read
27, 18, 1, 1 and then 0 violations between routed and other nets.

The base top's sign-off
-----------------------

``signoff run signoff/lkup_top.toml -j 6 --release`` on the third invocation's GDS:

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.917 ps (at most 60), slot1_entry[0]_reg/CLK; 1 of 10151 pins over
           fail slew/shift/TT: 60.917 ps (at most 60), slot1_entry[0]_reg/CLK; 1 of 10151 pins over
   PASS  drc          3 of 3 items passed, 6716 s
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=8293.2 wire_length_um=9.496e+05 power_mw=263.82 period_ns=1.25
            setup_slack_ns=0.014132 hold_slack_ns=0.001488 timed_endpoints=44428 exceptions=15 ...
   SIGNOFF FAIL lkup_top (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, antenna, faults

   slack      setup/func/SS   0.014132 ns, res0_ready to u_reorder.g_stage[3].data[28]_reg/D
   electrical slew/func/SS    0 pins over; worst _56268_/B 0.2798 ns (at most 0.32)
   clocks     port_skew/func/SS/clk  0.04463 ns (at most 0.0625); 0 of 298 port registers over
   ir         drop/VDD 1.0817 % (at most 1.6), 7.57 mV at u_tile_n2
              drop/VSS 1.0434 % (at most 1.6), 7.3 mV at u_tile_s3

Every other check passed, the record check among them: under the release bars this
layout's figures lie within 2% of top-route-8's recorded ones. IR drop, power and the
slack through an SRAM rest on the abstract fakeram models and are estimates. A probe of the final database with the final SPEF (a scratch
session, not part of the flow): slot1_entry[0]_reg/CLK is the only load of
far_leaf_net_31, driven by far_leaf_buffer_31 (BUFx8_ASAP7_75t_L) 74 um away at (426, 176)
um, with 16 fF of wire; its slew is 69.6 ps at SS and 56.7 ps at FF, and no other
register clock pin is over 58 ps at SS. The post-route repair gives a clock pin its own
leaf buffer only above 80 ps at SS, a bound taken from top-route-7, where the one pin over
it read 109 ps at SS and 102.5 at TT; here the typical corner's slew is 0.875 of the slow
one's, and 69.6 ps at SS is 60.9 at TT. top-route-8's tree, with other orientations of
five delay buffers, was at 55.6 ps.

Commit 28b3c71 sets the bound to 60 ps at SS, which at either ratio keeps the typical
corner under 56.4 ps, and runs the split again after the port registers' flavour trim,
whose slower flavours slow the clock edges. A scratch run of the changed stage on this
run's extracted database split two pins: port_valid[0]_reg/CLK (108.8 ps, as before) and
slot1_entry[0]_reg/CLK (69.0 ps, a BUFx8_ASAP7_75t_L halfway, 23.7 ps estimated); the
second split after the trim found no pin over 60 ps.

The same commit sets repair_design's margins back to 10%. Two scratch runs of the stage on
this run's extracted database, with the placement estimate as the parasitics source:

.. list-table::
   :header-rows: 1

   * - margin
     - buffers
     - cells new or resized
     - nets routed again
     - wire17051/A's driver, slew at SS on the placement estimate
   * - 10%
     - 16 in 16 nets
     - 36
     - 75
     - BUFx16f_ASAP7_75t_R, 248 ps
   * - 20%
     - 67 in 62 nets
     - 87
     - 172
     - BUFx16f_ASAP7_75t_R, 245 ps

At 10% the long wire gets the same driver, and the repair route has a third of the nets;
the third invocation's repair route, at 20%, took 2 h 30 min.

What is left
------------

The base top's sign-off fails on one clock pin, so release-2 is a FAIL and does not give
release 1.0. The ECO revision keeps the base's clock tree frozen, and its sign-off fails
on the same pin with the same figure. Run release-3 (a copy of this run's build folder with a
clean clone of the commit with the fix) is next; see the run table.
