Top rebuilt with gated clock balancing and a second repair round
================================================================

The top was rebuilt from synthesis (``make flow-top flow-top-scan``, eight threads)
on the views of tile-route-5. Three changes came from the reports of top-route-2:

- **Gated clock branches evened out on the global routes** (flow/clock_balance.tcl,
  commits 715fafd and 853c7b1). On top-route-2's global routes, the clock gates'
  branches were clocked 50 to 110 ps before the free-running registers. The
  builder had balanced them on placement estimates, and a long leaf wire of the
  free-running tree that it estimated at 54 ps read 96 ps on the routes and 102 ps
  extracted. That skew made the worst setup path (the stash lookup registers
  captured 51 ps early) and the worst hold paths (the mover's request registers
  launched 117 ps early). The stage now compares each gate's registers with the
  free-running ones at the slow corner on the first global routes, and puts delay
  buffers ahead of the early gates' clock pins. Then it routes the level again.
- **A second repair round** after the second global route, with 20% slew and
  capacitance margins (commit 52255b7). In top-route-2, legalisation and the fresh
  routes had moved hold from +15.0 ps to -21.9 ps.
- **Setup margin 30 ps** in place of 10 at the top. The worst path's data arrived
  57 ps (5%) later after extraction than on the global routes.

The first attempt at the global route stage stopped in the repair with EST-0104
(inconsistent parasitics state). The delay buffers are made through OpenDB and
leave the estimator with pending nets. The stage now routes again and estimates
from placement before the repair. The scan shift simulation of the first finished
build then failed: the balancing named each delay buffer and its output net alike,
which Verilog does not allow. The final stage now renames such nets (63 of them),
and every check below ran on that build.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - -2.4
     -
     - 1,090 s (top-route-2: +25.1)
   * - detailed placement
     - -28.3
     - +14.6 (SS)
     - 189 s
   * - clock tree
     - +42.3
     - +12.4 (FF)
     - 175 s
   * - global route
     - +14.0
     - +6.4 (FF)
     - TNS 0, no overflow, 15.4% used; 63 delay buffers on 52 of 149 clock gates
       (gates at 626 to 762 ps before, 679 to 762 ps after, free-running registers
       at 690 ps, slow corner); 207 and 40 hold buffers in the two rounds; 1,090 s
   * - detailed route
     -
     -
     - 25,157, 5,081, 4,176, 181, 14, 0 violations in six passes; 6,346 s, 19.2 GB
   * - final, extracted
     - -3.0 (TNS -3.0)
     - -8.1 (FF, TNS -8.1)
     - 108 s

The setup and hold misses of top-route-2 on the stash compare and the mover are
gone. The flow's extracted report leaves one endpoint under zero at each corner::

    setup -3.0 ps  slot1_entry[2]_reg to g_bank[7].u_bank_port.u_launch_gate.u_icg/ENA, 11 levels, 573 um
    hold  -8.1 ps  u_mover.path_count_q[2]_reg to u_mover.revisit_q_reg (FF)

The setup path runs from the grant slot's register to the launch gate of bank 7,
over 573 um of wire. It read +18.9 ps on the global routes.

Global placement came out 27 ps worse than in top-route-2 (-2.4 ps against +25.1).
The top's RTL and its placement settings did not change, but the tile's views did:
they come from tile-route-5, whose setup slack fell from +97 to +82 ps. Whether the
views account for the drop was not traced.

Sign-off
--------

The whole sign-off run of the top (``signoff run signoff/lkup_top.toml -j 10``,
build/signoff/lkup_top, 63 minutes), on this build::

    SIGNOFF FAIL lkup_top (not signed off): 24 passed; failed: gatesim, crossings, ir; open: slack, clocks, electrical, record; not applicable: frozen, antenna, faults


.. list-table::
   :header-rows: 1

   * - check
     - top-route-2
     - top-route-3
   * - slack, setup func SS
     - -52.1 ps, 31 endpoints
     - -3.0 ps, 1 endpoint (slot1_entry[2]_reg to bank 7's launch gate)
   * - slack, hold FF (func and shift)
     - -24.1 ps, 17 endpoints
     - -8.1 ps, 1 endpoint (u_mover.path_count_q[2]_reg to u_mover.revisit_q_reg/SI)
   * - electrical, slew SS
     - 32 pins over, worst 0.392 ns
     - 2 pins over, worst 0.352 ns (limit 0.32)
   * - clocks, slew TT
     - 103.8 ps, 33 pins over
     - 116.2 ps at u_apb.handshake_q[2]_reg/CLK, 14 pins over (limit 60)
   * - clocks, port skew SS
     - 109 ps, 4 registers
     - 75.5 ps at g_bank[13].u_bank_port.req_valid_reg, 4 of 299 (limit 62.5)
   * - gatesim
     - 0 of 24
     - 24 of 24; the check failed only on its pending row, now removed
   * - crossings
     - passed
     - failed on the shift-mode reset entry, which matched nothing since the shift
       SDC holds the resets; with the entry removed, ``--only crossings``
       (build/signoff/top_crossings) passed 6 of 6 items
   * - static IR drop (estimate)
     - 0.19%
     - 3.03% VDD, 2.82% VSS (limit 1.6%)
   * - equiv, rtl, bench, coverage, mutants, structure, placement, grid, macros,
       routing, parasitics, corners, power, constrained, exceptions, sdc, levels,
       goals, lvs, drc
     -
     - passed
   * - record
     - no row
     - no row: the top is recorded once it passes

The IR drop is not a change of the grid. Sign-off now counts each tile with the
32.4 mW of its own recorded run ("each lkup_tile counts with the 32.4 mW of its own
run"): 264 mW in all, against the top's own 4.3 mW in top-route-2, whose run failed
the levels check and so did not take the tiles' runs. The worst drop lies at the
south tiles. The top's M8 and M9 straps were sized for the top's own cells, and
they have not yet been sized for the tiles' current. The tiles' power is almost all the
fakeram macros' Liberty power (31.9 of 32.4 mW), so the figure is an estimate.

Flat timing (``make flat-timing``) gives the same misses: setup -3.9 ps and hold
-0.3 ps at SS, hold -8.1 ps at FF. Two drivers remain without parasitics: paddr[0]
and paddr[1], unread inputs, which the check's lookup by name does not find. Both
levels' hand-off views were written with ``make handoff-tile handoff-top`` for the
first time (build/handoff).

Figures of the run: 48,548 placed cells at the top (76.6% of the core), 8,209 um2 of
cell area, 263.5 mW at 800 MHz with the tiles (estimate), 44,428 timed endpoints.

A post-route repair (flow/post_route.tcl) was tried on a copy of top-route-2 before this
build finished. It is not part of the flow: detailed routing stopped with DRT-1231 on
an untouched pin in both trials (see the script's header).
