release-1: make signoff from a clean checkout
=============================================

Commit bb0d0e7, cloned afresh, with build/ a link to an empty folder, and
``make signoff`` (scripts/make_signoff.sh: the builds and the project's scripts one after
another, each level's sign-off in the background beside the next build). The tile
at eight threads, the top at twelve (TOP_FLOW_THREADS), sign-off at six cores a run.
Started at 21:16 UTC; it failed at the top's repair route after 5 h 6 min (last
section).

The tile
--------

- Synthesis to GDS, views, scan shift and hand-off: 28.5 minutes (21:16:28 to 21:44:57).
- Against the build that the tile's recorded sign-off judged: final.gds, final.v, the
  LEF and the three Liberty views and the scan chains are byte-identical. The SPEF differs
  only in its *DATE line. The .odb files of global route onwards differ in their bytes
  while their logs match line for line apart from run times.
- ``make flow-tile-check`` and ``make flow-tile-check-routed`` pass.
- Sign-off of the tile, beside the top's flow::

     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS lkup_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  The lock check is not applicable in a checkout outside the project's working tree,
  where the locked limits' source is absent; it passes in the working tree (tile-route-5).

The base top
------------

Synthesis, floorplan, grid, scan, global placement, chain stitching and detailed
placement gave the same databases, byte for byte, as the build of top-route-8. The clock
tree stage did not:

.. code-block:: text

   top-route-8:  [INFO DPL-0020] Mirrored 17057 instances
                 [INFO DPL-0022] HPWL after           827359.3 u
                 cts slow: setup WNS 29.5 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps
   release-1:    [INFO DPL-0020] Mirrored 17058 instances
                 [INFO DPL-0022] HPWL after           827358.7 u
                 cts slow: setup WNS 29.6 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps

Every line of the two logs before optimize_mirroring is the same, so the tree, its
repair and the legalisation repeat, and the mirroring of one cell does not. OpenROAD's
optimize_mirroring is not deterministic in the build on this machine (a change upstream,
"dpl: make optimize_mirroring deterministic", addresses it). From this stage on the
top is a new layout, not top-route-8 rebuilt, and its sign-off figures will not equal
the recorded ones: the record check of a release build therefore needs
``make signoff SIGNOFF_RECORD=1``, added after this run started.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup at SS (ps)
     - hold (ps)
     - top-route-8, same stage
   * - global placement
     - 1,933
     -
     -
     - 1,359 s
   * - clock tree
     - 335
     - +29.6
     - +14.9 (SS), +13.4 (FF)
     - +29.5, +14.9, +13.3
   * - global route
     - 1,742
     - +30.4
     - +26.0 (SS), +15.0 (FF)
     - +30.6, +26.9, +15.0
   * - detailed route
     - 9,796
     -
     -
     - 8,311 s; 0 violations in both
   * - extraction
     - 212
     - -10.1 (TNS -44.8)
     - -8.1 (FF)
     - -25.0 (TNS -87.7), -13.8
   * - post-route repair
     - 215
     - (printed -861.7, the stale worst_slack of runs/top-route-8.rst)
     - +5.0
     - 8 drivers to SLVT, 5 cells slower, 18 hold cells, 35 cells new or resized, 73 nets routed again

The router's violations after its passes were 22,782, 4,249, 2,987, then down to 0
(top-route-8: 22,755, 4,143, 3,268, 79, 9, 9, 0). Global placement and detailed routing
took 42% and 18% longer than in top-route-8's build on the same inputs.

Where the run stopped
---------------------

The repair route of the changed nets (flow/route_changed.sh, attempt 1, every other
net held) ended at 02:22 UTC with two violations that the router's passes did not
remove::

   violation type: Short
       srcs: net:_14711_ net:net22179
       bbox = (294.4750, 150.0660) - (294.5070, 150.0840) on Layer M2
   violation type: Short
       srcs: net:_09837_ net:net22181
       bbox = (310.0590, 178.5060) - (310.1630, 178.5240) on Layer M2
   route: the router ended with 2 violations, see build/flow/lkup_top/repair_route_drc.rpt

route_changed.sh tries again only after DRT-1231 (a pin without access point) or after
its own check names a routed net too close to a held one; violations that the router
itself ends with stop the stage at once, so the three attempts left were not used.
``make signoff`` then ended as below, in 5 h 6 min::

   build-tile               pass
   signoff-tile             pass
   flow-tile-check          pass
   flow-tile-check-routed   pass
   build-top                FAIL
   signoff-top              FAIL (not run: build-top failed)
   ...                      (every later step not run)
   make signoff: FAIL (02:22:37)

Open: the repair route must treat the router's last violations like its check's, with
the nets of each violation routed again as ordinary nets in the next attempt; the
top's clock-tree stage must repeat, or a release build must be judged as a new layout
(which ``SIGNOFF_RECORD=1`` allows). Neither was changed in this run. The base top, the
ECO revision, their checks and sign-off were not reached, and no figure of this run
replaces the recorded ones.
