release-2: make signoff from a clean checkout, with the release bars
===================================================================

Commit ad13306, cloned afresh, with build/ a link to an empty folder, and
``make signoff SIGNOFF_RELEASE=1``: every sign-off run under signoff's release bars
(``--release``: an open item fails, and the record check compares the run's figures with
runs/signoff.csv, within 2%, a slack within 2% of the period). The tile at eight threads,
the top at twelve (TOP_FLOW_THREADS), sign-off at six cores a run, the base top's and
the ECO revision's side by side.

Two invocations on the same checkout and build folder:

1. 03:26 UTC on 2026-12-25, ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``. The tile
   was built in 25.8 minutes, but its sign-off ended at once with::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   signoff does not take --record with --release. The other sign-off runs would have
   ended the same way, so the run was stopped at 04:28, in the top's global route.
   scripts/make_signoff.sh now refuses the two options together (commit after ad13306;
   the checkout of this run keeps ad13306).
2. 04:29 UTC, ``make signoff SIGNOFF_RELEASE=1``. The stages already built (the tile, and
   the top up to its clock tree) were valid by content and were not run again; every
   step of make signoff, the tile's sign-off included, ran again.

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

Where the run stopped
---------------------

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
estimate of the wire. Why its estimate passed the size was not traced in this session.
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

Open: the post-route repair must size the drivers of the wires that it adds for the
routed wire (or the final stage must be able to resize and route again), and the run
must be repeated. The release folder keeps every stage up to repair_route.odb; a fix in
flow/post_route.tcl reruns the post-route repair and the repair route (about 1.5 h at
four attempts), a fix in flow/final_swap.tcl only the final stage. No figure of this run
replaces the recorded ones.
