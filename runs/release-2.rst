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

Progress
--------

(filled in as the run goes)
