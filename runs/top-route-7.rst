Top rebuilt with the queue's storage placed freely
================================================

top-route-5 and top-route-6 fixed the queue's entry storage (808 flops and 8 clock
gates) as a block west of the grant registers. Both needed eleven extra global route
passes against overflow, and their detailed route passes ran 70 to 111 minutes each,
where top-route-4, whose queue was placed freely, routed in 127 minutes in all. This
build turns the block off (queue_block 0 in the top's settings, commit 6387a17) and
changes nothing else: placement density 0.45, grant registers and core reset
synchroniser fixed at the spine's centre, far-leaf reach 40 um, post-route repair on.
The detailed route now writes its marker report after every pass (commit bf01b5b).

The build folder started empty, so the tile was rebuilt first (``make flow-tile``,
eight threads, 24 minutes) and its sign-off run again (``signoff run
signoff/lkup_tile.toml -j 3``): SIGNOFF PASS with the recorded figures (setup
+82.0 ps, hold +10.0 ps, 32.4 mW). The top ran by ``make flow-top`` at twelve threads
from synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - +85.1
     -
     - 1,359 s (top-route-6: +62.9, 2,007 s)
   * - detailed placement
     - +72.8
     - +14.9 (SS)
     - 233 s; 76% of the core with the tiles, cells 11.2% of the rows
   * - clock tree
     - +29.5
     - +14.9 (SS), +13.3 (FF)
     - 207 s (top-route-6: +20.9, +1.0 at FF)
   * - global route
     - +30.6
     - +26.9 (SS), +15.0 (FF)
     - 1,157 s (top-route-6: 3,266 s); no overflow, 16.0% used; still 11 extra
       passes against overflow in the first global route and 4 in the second; 72
       registers and clock gates on leaf buffers of their own, 60 delay buffers on
       44 clock gates and port registers, 474 and 57 hold buffers
   * - detailed route
     -
     -
     - 22,755, 4,143, 3,268, 79, 9, 9, 0 violations in seven passes of 31, 43, 31,
       23, 4, 0.2 and 3 minutes; 8,311 s in all (top-route-6: over four hours and
       unfinished), peak 19.5 GB, 6.9 busy threads of 12 on average
   * - extracted
     - -59.7 (TNS -863.2)
     - +6.0 (SS), -13.8 (FF, TNS -341.9)
     - 146 s; 9 pins over their slew limit at SS, worst 413.7 ps at _56292_/B
   * - post-route repair
     -
     -
     - stopped in its first routing pass (10% after 7 minutes), see below

Without the fixed block the global route took a third of top-route-6's time, yet it
still ran the same eleven extra passes, so the block was not what made the router
look for overflow. The detailed route took half of top-route-6's time and ended clean.
The first pass found about a tenth fewer violations (22,755 against 25,242) in under
half the time.

The markers after the second pass (detail_route_drc.rpt-1.rpt, 4,143 markers,
counted in 25 um columns of the die by their x position) lie where the spine's cells
are: 3,088 between x = 225 and 375 um (the central cluster), 420 between 550 and
600 um (the east cluster of merge and reorder), 133 at 675 to 700 um (the result port
registers), and fewer than 40 in any other column.

.. image:: lkup_top_place_7.png

The global placement picture (flow/picture.py on this build's global placement
database, made by hand with the flow's two commands for pictures; tiles blue, cells
green) shows the central cluster from about x = 215 to 420 um, a little wider than
top-route-6's, and the east cluster unchanged.

Timing after extraction
-----------------------

Setup at SS is -59.7 ps, and hold at FF is -13.8 ps. The worst paths start at the
result ready inputs::

    -59.7   7 levels   44.0 um  res1_ready  u_reorder.stage_valid[1]_reg/D
    -32.2   6 levels   62.7 um  res0_ready  u_reorder.g_stage[3].data[28]_reg/D
    -25.0  14 levels  270.3 um  slot1_entry[2]_reg/QN  stash1_result[20]_reg/D
    -24.2   9 levels  412.7 um  slot1_entry[1]_reg/QN  g_bank[5].u_bank_port.u_launch_gate.u_icg/ENA

and the result data outputs miss hold at FF on 35 ports, by up to 11.6 ps
(res0_data[0]). A query outside the flow (report_checks on the global route database
with its own global-routing estimate, and on the extracted database with its SPEF)
read the clock arrival on two of these paths:

.. list-table::
   :header-rows: 1

   * - pin
     - global route estimate (ps)
     - extracted (ps)
   * - res0_data[0]_reg/CLK, FF
     - 402.1
     - 346.2
   * - port reference (mean register arrival), FF
     - 426.2
     - 401.5
   * - u_reorder.stage_valid[1]_reg/CLK, SS
     - 714.2
     - 622.2
   * - input reference (mean register arrival), SS
     - 791.3
     - 757.9

With the extracted wires the clock reaches the east registers 56 to 92 ps earlier
than the global route estimate says, while the mean arrival that the port budgets are
measured against falls by only 25 to 33 ps. In the flow's own timing the ready
inputs therefore lose about 60 ps of setup, and the result outputs lose their hold
margin (the sign-off probe below reads these ports otherwise). The port registers
were balanced by the global route stage on the estimate. The same query gave -11.7 ps
on the res1_ready path on the global route database, where the stage itself reported
+30.6 ps for the worst path; the cause of that difference was not looked for. The
ready path also carries two HB4 hold cells (164 and 104 ps at SS) from the global
route stage's hold repair.

The post-route repair (flow/post_route.tcl) ran on the extracted database. It moved
seven input buffers to SLVT for slew, ten cells on the worst setup paths to SLVT,
which left setup at +19.0 ps on the paths it swapped, four cells to slower flavours
for hold, and added 15 buffers for slew and 27 hold cells. It could not close the 35
result outputs' hold, since a port path has no cell that the stage may add, and its
own estimate after the repair read -809.9 ps of setup, with the new cells' nets
not yet routed. It then placed the 42 new or resized cells, and the router's first pass
over the whole die had reached 10% after 7 minutes. It was stopped there, since the
pass would have taken over an hour and the result could not pass on the outputs'
hold. So this build has no final database, no GDS from the flow and no scan run.

Sign-off probe
--------------

The whole sign-off was run on the extracted database and a GDS streamed from it by
hand with the flow's stream script (a copy of the top's configuration in the build
folder whose odb and gds entries name those files; no fill, no post-route repair),
``signoff run ... --out build/signoff/probe7 -j 12``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, structure, design, bench, equiv, coverage, crossings,
       gatesim, rtl, mutants, placement, lvs, power, grid, parasitics, corners, drc,
       ir, macros, exceptions, constrained, sdc
     - PASS; drc on 512 of the die's 2,556 windows, the deck's own sampling; ir
       1.08% on VDD (7.57 mV) and 1.04% on VSS (7.30 mV), limit 1.6%
   * - slack
     - FAIL, 28 of 33 items: setup func SS -25.0 ps, slot1_entry[2]_reg/QN to
       stash1_result[20]_reg/D, 5 of 22,094 endpoints, 88.3 ps in all; hold FF
       -13.8 ps, u_merge.u_mover_late.g_stage[5].data[3]_reg/QN to
       u_merge.u_slot0_late.g_stage[1].data[26]_reg/SI, 13 endpoints; hold TT
       -1.6 ps on the same endpoint; the same in mode shift
   * - electrical
     - FAIL, 7 of 13 items: slew at SS 9 pins over, worst _56292_/B 413.7 ps (limit
       320); 4 pins over at TT and FF
   * - clocks
     - FAIL, 13 of 16 items: port skew at SS 65.3 ps (limit 62.5) at
       u_reorder.g_stage[3].data[11]_reg/CLK (603 ps against a mean of 668.3 ps),
       35 of 298 port registers over; clock slew at TT 102.5 ps (limit 60) at
       port_valid[0]_reg/CLK, 1 of 10,151 pins
   * - routing, levels, goals
     - PASS (routing 4,919 s into the run)
   * - record
     - FAIL: runs/signoff.csv has no row for the top
   * - verdict
     - SIGNOFF FAIL probe_top7: 27 passed; failed slack, clocks, electrical, record;
       not applicable frozen, antenna, faults; 82 minutes at twelve jobs

Sign-off does not list the ready inputs or the result outputs among its slack
misses, where the flow's extraction stage put its worst setup and hold: the flow
reads the constraints, and with them each port's reference at the mean register
arrival, before it extracts, which may explain the difference; this was not checked
further. The port skew check agrees with the clock arrival query above: the result
side's port registers are clocked early.

What this build decides
-----------------------

- The fixed queue block is off: the detailed route now ends in 2 h 19 min.
- The next fixes, each from a miss above: the clock arrival of the result side's
  port registers after extraction (port skew, 35 registers), balanced on the
  extracted clock wires or on a measure of the estimate's error by branch, since
  the global route stage places its delay buffers on the estimate; the stash
  compare paths from slot1_entry (-25.0 ps, 5 endpoints) and the merge scan-input
  hold paths (-13.8 ps at FF, 13 endpoints), which the post-route repair closes by
  swaps and hold cells on the extracted database; the west key port's clock leaf
  (102.5 ps at TT at port_valid[0]_reg/CLK); and the nine slew pins, whose drivers
  the repair moved to SLVT. The repair's route after new cells (an hour or more a
  pass over the whole die) is what keeps the top's final stage long.
