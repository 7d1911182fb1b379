Top post-route repair on top-route-7's routed database
=====================================================

top-route-8 is not a new build from synthesis: it takes top-route-7's routed database
(commit 6387a17 up to detailed route) and runs the extraction and the post-route repair
again with the scripts of commit 6854f02 and later. The tile and every top stage up to
detailed route are unchanged; the tile's extraction, views and GDS were rebuilt by make
because the extraction script changed, and came out byte for byte as before (md5 of the
views and sha256 of the GDS and database compared by hand), so the tile's recorded
sign-off run still holds.

The flow's own timing read the constraints before the parasitics
-----------------------------------------------------------------

The port budgets are written against the register nearest the mean clock arrival
(at_mean_arrival), and that register is picked when the constraints are read. The
extraction stage and the post-route repair read the constraints before the SPEF, so the
register was picked on no parasitics at all. Read in sign-off's order (parasitics
first, in a session outside the flow), the same extracted database gave sign-off's own
figures, where the flow's report had shown other paths:

.. list-table::
   :header-rows: 1

   * - read
     - setup SS (ps)
     - hold FF (ps)
     - worst setup path
   * - flow, constraints first
     - -59.7
     - -13.8
     - res1_ready to u_reorder.stage_valid[1]_reg
   * - parasitics first
     - -25.0
     - -13.8
     - slot1_entry[2]_reg to stash1_result[20]_reg
   * - sign-off probe of top-route-7
     - -25.0
     - -13.8
     - slot1_entry[2]_reg to stash1_result[20]_reg

The ready inputs read -13.5 ps with the parasitics first, and the 35 result outputs
that missed hold in the flow's report pass. top-route-7's record explains the port
misses by clock arrivals taken from this wrong reference; that part of its diagnosis
does not hold. Both scripts now read the parasitics first (commit 6854f02); the
extraction stage then reads setup -25.0 ps (TNS -87.7) at SS and hold -13.8 ps
(TNS -66.1) at FF, as sign-off did.

What sign-off's probe of top-route-7 found, by cause
-----------------------------------------------------

Each item was read on the extracted database in a session outside the flow
(report_checks, and the clock arrival of every register on a port path):

- Port skew 65.3 ps at SS: the registers of two reorder stages (u_reorder.g_stage[3]
  and [2]) sit behind their own clock gates. The global-route stage's balancing
  (flow/clock_balance.tcl) evens out each clock gate's registers as a group and gives
  only free-running port registers their own delay buffers; these port registers are
  gated, so it never looked at them one by one. They stood 57 to 65 ps before the mean
  of all registers at SS, 40 ps at FF.
- Clock slew 102.5 ps at TT at port_valid[0]_reg/CLK: its own leaf buffer from the
  clock tree stage (far_clock_buffer_3, BUFx6f) sits 97 um away. No other clock pin was
  over 63 ps at SS.
- Signal slew, 9 pins at SS, worst 0.414 ns: input buffers of the APB data inputs
  (BUFx2) at the south edge, each driving about 140 um up to its loads.
- Setup -25.0 ps at SS: the stash compare path from slot1_entry[2]_reg to
  stash1_result[20]_reg, 14 stages, most in LVT, with the capture clock 97 ps before the
  launch clock.
- Hold -13.8 ps at FF: scan inputs of u_merge.u_slot0_late from u_merge.u_mover_late,
  80 ps of clock skew between the two gated branches, already through an HB4 hold cell.

The repair
----------

The post-route repair (flow/post_route.tcl) now also:

- splits a clock pin over 80 ps of slew at SS (one pin) with a copy of its leaf buffer
  halfway along the wire;
- moves port registers outside 45 ps of the mean register arrival by the flavour of
  their clock cells, which keeps the layout and the wires: an early register's cells to
  RVT, nearest the register first. Four rounds, 17 clock buffers to RVT, worst port
  register 65.3 to 43.2 ps on the extracted wires (before routing the new nets);
- as before: drivers over their slew limit to SLVT (7), repair_design for the rest (15
  buffers), setup cells to SLVT (6 swaps), hold by flavour (4 cells) and hold cells (27).

The repair printed "setup -809.9 ps" after its hold cells, and the same figure in
session 9's trial; find_timing_paths found no path under -100 ps on that database, and
report_checks showed +8.4 ps. The cause of that figure was not found in that session.

A probe after the release commit bb0d0e7 ran flow/post_route.tcl on top-route-8's
routed database and extraction up to that print, then read the slack three ways (a copy
of the script with the reads appended, not part of the flow)::

   probe: worst_slack slow max -809.9219105550551
   probe: min over endpoint pins slack_max 8.387069 at g_bank[5].u_bank_port.u_launch_gate.u_icg/ENA
   probe: after full timing worst_slack slow max 8.387068850741356

OpenSTA's worst_slack keeps its figure up incrementally, and after the stage's
insert_buffer and replace_cell edits that figure is stale: the least setup slack over
every endpoint is +8.4 ps, and worst_slack reads the same once timing is updated in
full (sta::find_timing_cmd 1). The repair's own choices read each endpoint's slack_max,
not worst_slack, so only the printed figure was wrong. flow/final_swap.tcl reads
worst_slack after its flavour swaps for its gate on setup; its figures have matched
report_checks so far (top-route-8, top-eco-2), but it does not update timing in full
first. Neither script was changed, since a release build was running on them.

Routing the changed nets
------------------------

The repair changes 43 cells and 88 nets across the whole die. Three ways of routing
them were tried:

.. list-table::
   :header-rows: 1

   * - way
     - result
   * - the router on the whole database, first pass only for nets without wires
     - 2,178 violations after a first pass of 40 minutes; the second pass reached 20%
       in 14 minutes; stopped
   * - every other net held as a special net, the nets near the changed nets' guides
       (13,656) or cells (7,239) kept as ordinary nets
     - 2,931 violations after a first pass of 27 minutes (guides); the cells variant
       swept at the same pace; both stopped
   * - every other net held (ROUTE_KEEP=none)
     - 146 nets routed clean in 791 s; the router's own check then found 37 corner
       spacing violations against held wires, which the router does not check against
       special wires. Rerouting those held nets from scratch gave 21 and then 24 new
       ones in attempts 2 and 3, at the east end (x 680 to 695 um); stopped

The router's own check finds single-net end-of-line markers on the routed database of
top-route-7 before any repair (58 in a 60 um square at x 200 to 260 um, y 100 to 160
um, on M2 at y = 139.66 um), so every way that makes many nets ordinary again gives the
router thousands of markers to work on. Sign-off's DRC on the layout passed top-route-7
with these, so they are the router's view of the tiles' abstracts and its own patches,
not violations in the GDS.

The stage now keeps the nets that the check names as ordinary nets with their wires in
the next attempt, so that the router checks every rule against them and moves either
net (the commit that adds this record).

Results
-------

With that, the repair route ended clean in attempt 3 (37 nets kept ordinary; the router
32, 1, 0 violations), and the final extraction, GDS and picture followed. The flow's
final reports read setup +11.1 ps at SS and hold +4.6 ps at FF, and one pin over its
slew limit, output16873/A at 330.4 ps against 320.

Whole sign-off run of that database (commit fb13263, SIGNOFF FAIL), the tool's own lines:

.. code-block:: text

   slack     setup/func/SS  0.01112 ns, slot1_entry[1]_reg/QN to g_bank[5].u_bank_port.u_launch_gate.u_icg/ENA
             hold/func/FF   0.004636 ns, lookup1_result[19]_reg/QN to u_reorder.entry_data[202]_reg/D
   clocks    port_skew/func/SS/clk  0.043101 ns (at most 0.0625); 0 of 298 port registers over
             port_skew/func/FF/clk  0.031205 ns; port_skew/func/TT/clk 0.033802 ns
             slew/func/TT   55.647 ps (at most 60), g_bank[15].u_bank_port.u_capture_gate.enable_reg/CLK; 0 of 10151 pins over
   electrical slew/func/SS  1 pins over; worst output16873/A 0.3304 ns (at most 0.32)
   drc, lvs, routing, grid, power, macros, crossings, gatesim, rtl, mutants: PASS
   levels    fail lkup_tile: no run of its own has judged this GDS
   record    runs/signoff.csv has no row for lkup_top

Slack, clocks and IR failed only on their pending rows, which no item failed under any
more. The IR figures of this run (0.163% on VDD, 0.171% on VSS) leave the tiles' power
out, because the tile's recorded run did not match its GDS (see below), and are not
counted as the block's figure.

The tile's GDS had been streamed again by make (same database, sha256 of final.odb as
judged), and KLayout writes the time of writing into a GDS, so the file differed from the
one the tile's run judged. The stream now writes no time stamps (flow/stream.py): two
streams of the same database give the same file (sha256 compared), and the tile's
sign-off runs again on it.

The last slew pin
-----------------

output16873/A (the output buffer of prdata[21], driven by _34709_, INVx2 in RVT, 133 um
away) was under its limit when the repair ran. The repair route rerouted net16793 (an
APB input net, whose buffer went to SLVT and got a repair buffer) beside it: in the final
parasitics net16856 carries 24.4 fF against 21.5 fF before, 4.4 fF of it coupling to
net16793. A new stage (flow/final_swap.tcl, run by make after the final extraction)
takes every pin over its slew or capacitance limit on the final parasitics and moves its
driver to the fastest flavour where the driver's paths keep the hold margin: a flavour
keeps the cell's layout and pins, so the wires and the extraction stay as they are. It
moved _34709_ to SLVT (290.0 ps), left no pin over, and the flow's timing is unchanged
(setup +11.1 ps at SS, hold +4.6 ps at FF).

A second way was tried and stopped: the post-route repair's flavour swap taken down to
90% of the slew limit, on a copy of the build folder. Its repair moved 15 drivers (7
before) and changed 37 cells and 76 nets; it was stopped in its first route check once
the final swap had closed the pin without routing anything again, and the change was not
kept.

Flat timing on the final netlists (make flat-timing): 4 of 4 sessions pass, setup
+10.3 ps at SS, hold +4.6 ps at FF, once the port budgets count from the top's own
registers (commit 058f07b); with the tiles' registers in the mean, the reference moved
30 ps at FF and 55 ps at SS and hold read -3.0 ps on key0_data[3] to port0_data[3]_reg.

Sign-off
--------

The whole sign-off run of the final database with the swap (commit 3133b8e, tile signed
again on its GDS without time stamps first) gave SIGNOFF PASS, and its figures were
recorded in runs/signoff.csv (``signoff run signoff/lkup_top.toml --record``):

.. code-block:: text

   slack      setup/func/SS   0.01112 ns, slot1_entry[1]_reg/QN to g_bank[5].u_bank_port.u_launch_gate.u_icg/ENA
              hold/func/FF    0.004636 ns, lookup1_result[19]_reg/QN to u_reorder.entry_data[202]_reg/D
   electrical slew/func/SS    0 pins over; worst mover_bank[0]_reg/D 0.2966 ns (at most 0.32)
   clocks     port_skew/func/SS/clk  0.043101 ns (at most 0.0625); 0 of 298 port registers over
              slew/func/TT    55.647 ps (at most 60); 0 of 10151 pins over
   ir         drop/VDD 1.0817 % (at most 1.6), 7.57 mV at u_tile_n2
              drop/VSS 1.0434 % (at most 1.6), 7.3 mV at u_tile_s3
   power      total 263.8 mW on the run test=workload, mode func, corner TT
   drc        ran 258 rules; lvs: 0 of 49932 nets open, 0 shorts
   SIGNOFF PASS lkup_top: 30 passed; not applicable: frozen, antenna, faults, record

IR drop, power and every slack through an SRAM rest on the abstract fakeram models and
are estimates. The VDD drop map of this run is runs/lkup_top_ir_vdd_route8.png
(``python3 scripts/ir_map.py build/signoff/lkup_top/ir/VDD.voltage.csv --supply 0.7
--output runs/lkup_top_ir_vdd_route8.png``; 0 to 2% from blue to red, each tile drawn
as the worst of its pins): the worst pin is a tile's at (438.5, 281.8) um, and the spine
stays under 0.26% (worst delaybuf_162_clk, 1.82 mV). The routed top's own checks on the same database: floorplan and routed
check (make flow-top-check-routed) all passed, SLVT share 0.9% of 49,073 cells; scan
shift through all 16 chains (make flow-top-scan) SCAN SHIFT PASS; flat timing 4 of 4
sessions pass.

