Top rebuilt with the scan and skid fixes, routed to GDS
=======================================================

The top was rebuilt from synthesis at commit ce514e4 (``make flow-top``, eight
threads) on the views of tile-route-4, with each scan chain starting on a spine
flop and the result skid stage selecting its next state by the ready inputs last.
Both misses of top-route-1 are gone. Every floorplan check of the placed top
passed (``make flow-top-check``): tile places and orientations, 10.008 um channels,
pin sides, 0 shapes on the chip's 3,657 M7 tracks, port registers within 13.9 um of
their pins, SLVT 0.0% of 41,680 cells, every flop a scan flop.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - notes
   * - global placement
     - +25.1
     - 0
     -
     - 1,250 s
   * - detailed placement
     - +29.6
     - 0
     - +14.9 (SS)
     - 224 s
   * - clock tree
     - +13.2
     - 0
     - -4.1
     - 46 hold buffers (RSZ-0064 left one endpoint), 169 s
   * - global route
     - -9.6
     - -41.1
     - -21.9
     - 0 overflow, 15.5% used, 929 s
   * - detailed route
     -
     -
     -
     - 0 violations after 6 passes, 6,250 s, 19.7 GB
   * - final, extracted
     - -52.1
     - -841.9
     - -22.2
     - 108 s

The repair at global routing reached setup +11.3 ps and hold +15.0 ps on its own
estimates. Legalisation and the second global route that follow it moved both,
and the stage ended at -9.6 ps (mover and stash compare paths) and -21.9 ps at FF
(mover_req_key to u_mover's location registers, with 115 ps of clock skew between
them)::

     -9.6  16  136.9  mover_req_bank[0]_reg/QN   u_mover.below_start_q_reg/D
     -9.1  15  152.1  slot0_entry[5]_reg/QN      stash0_result[18]_reg/D
     -6.1  14  500.5  u_tile_n3/busy[1]          slot1_entry[0]_reg/D

Detailed routing converged slowly. Each of the first three passes took 20 to 34
minutes, against under 3 for the tile::

    iteration 0: 25,318 violations (M2 end-of-line keep-out 5,232, M3 spacing 2,335, M2 shorts 1,560)
    iteration 1:  5,203 violations
    iteration 2:  4,384 violations
    iteration 3:    135, iteration 4: 5, iteration 5: 0

The picture of the global route database (runs/lkup_top_global_route.png) points
to the cause, which was not tested by another run. The spine logic is
packed at the placement density of 0.60 into one cluster at the centre of the
spine (queue, matcher, stash and mover) and a second one east of it (merge and
reorder), while most of the spine is empty. At 13% row fill overall, the block has
room to spread that logic.

.. image:: lkup_top_global_route.png
   :width: 600

The stash compare paths lost 43 ps between global routing and extraction. They run
from the grant slot's queue index (slot0_entry) through the 8-to-1 key select, the
compare against 16 stash entries and the result select, 15 levels over up to
190 um inside the central cluster.

Sign-off
--------

The first whole sign-off run of the top (``signoff run signoff/lkup_top.toml``,
build/signoff/lkup_top, 55 minutes) passed 23 checks, among them drc, lvs, routing,
grid, ir, power, crossings, coverage and mutants, and failed eight::

    SIGNOFF FAIL lkup_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, slack, clocks, electrical, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - state
   * - slack, setup func SS
     - -52.1 ps, 31 endpoints, stash compare
     - open
   * - slack, hold FF (func and shift)
     - -24.1 ps, 17 endpoints, mover location registers
     - open
   * - slack, shift output setup and reset removal
     - -612.7 ps presetn to pready, -178.5 ps rst_n to the reset synchroniser
     - fixed in the shift SDC
   * - equiv and rtl, macro inputs
     - 32 tile scan inputs differ from the netlist
     - fixed in the configuration
   * - electrical, slew
     - 32 pins over at SS, worst 0.392 ns (limit 0.32)
     - open
   * - clocks, slew at TT
     - 103.8 ps on the pclk tree (limit 60)
     - open
   * - clocks, port skew
     - 109 ps at port_valid[0]_reg (limit 62.5)
     - open
   * - gatesim
     - 0 of 24, a tile assertion fires before reset
     - open
   * - static IR drop (estimate)
     - 0.19% (1.35 mV), limit 1.6%
     - passed
   * - DRC, LVS
     - 0 markers judged, traced clean
     - passed

In shift mode the test-mode reset bypass makes rst_n and presetn reach keyN_ready,
resN_valid and pready directly, and the shift SDC gave those ports a 5 ns budget on
each side. The tester holds both resets inactive while the chains shift, so the
shift SDC now holds them at 1 by case analysis. A run limited to the timing checks
with that SDC (build/signoff/top_shift) left only the two func misses and the shift
hold miss above. The tiles' scan inputs, tied low in the RTL and rewired into the
chains by the stitch, are now held at 0 for the comparison in the configuration's
[[inserted]] entry, and ``--only equiv,rtl`` (build/signoff/top_equiv) then passed
both.

gatesim simulates the tile as its RTL at the top. With the flops started at ones
or at random, the tile's assertion that no SRAM edge carries a read and a write fires
at the first clock edge, before the tile has seen a reset. The assertion needs to
wait for a reset. That is a tile RTL change, which would rebuild the tile, and it was
not made in this pass.

The levels check failed because the tile's GDS had been streamed again after the
tile's sign-off run, with its database unchanged. The tile's run was repeated on
that GDS (SIGNOFF PASS, 28 checks), and ``--only levels`` at the top
(build/signoff/top_levels) then passed it.

Scan shift through all 16 chains of the routed top and the eight tile netlists
passed (``make flow-top-scan``: 494 to 2,658 flops a chain, 96 bits each, no
error). Flat timing (``make flat-timing``) gave the same setup and FF hold misses as
sign-off, and a hold miss of -23.0 ps at SS that the tile's Liberty view hides, and
found 7 drivers without parasitics in the top's SPEF, which were not traced.

Next steps: a lower placement density for the spine, so that detailed routing and
the stash compare paths get room; a post-route repair stage for the remaining hold
and slew misses; and the reset-aware tile assertion.
