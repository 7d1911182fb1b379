ECO revision on top-route-10
============================

top-eco-3 builds the ECO revision (result lanes on the east half of the north edge,
key inputs at 688 ps and result outputs at 625 ps) on the signed-off base database of
top-route-10, with ``FLOW_THREADS=8 make flow-top-eco handoff-top-eco
flow-top-eco-scan`` at commit 8013b8f. The flow scripts are those of top-route-10's
repair route (commit 8d26db7), so the detailed route of the changed nets starts each
attempt after a checked one from that attempt's database and routes again only the
nets that its check named.

The pins stage had run in the session before, and its database was kept. The buffering
stage ran again, because the checkout was new and the patched functional constraints
were written again; it gave the same counts and estimates as the session before.

Stages
------

- Pins (eco/pins.py): 74 result pins on M7 at the north edge from 637.968 to 694.032
  um, 0.768 um apart; M7 over the north row opened from 637.856 to 694.144 um (1,443
  obstructions cut into 198). 29 s.
- Buffering (eco/buffer.tcl): 74 port buffers moved under their pins, no repeater and
  no new cell; no hold cell taken out; 148 nets routed again and 329 more on 275
  cells beside the changed ones. Its estimate on the global routes: result outputs
  setup +202.1 ps, result ready +159.3 ps, key inputs +50.9 ps at SS. 170 s.
- Detailed route of the changed nets (flow/route_changed.sh, every other net held),
  five attempts in 40 minutes, the last one clean:

  .. list-table::
     :header-rows: 1

     * - attempt
       - nets routed or rewired
       - violations against other nets
       - nets to route again
     * - 1
       - 477
       - 30 (21 other nets)
       - 15
     * - 2
       - 20
       - 7 (3 other nets)
       - 3
     * - 3
       - 9
       - 2 (2 other nets)
       - 2
     * - 4
       - 4
       - 1 (an M3 corner spacing at 618.462 214.007 um)
       - 1
     * - 5
       - 1
       - 0
       - 0

  The first attempt's 30 violations are those of the session before at the same
  thread count, so the attempt repeats. top-eco-2 on top-route-8 needed four
  attempts, each of which routed all changed nets again.
- Extraction: setup -22.4 ps at SS on res0_valid, from the core reset synchroniser
  through 575.6 um of wire to the output port (res1_valid -1.5 ps), hold +6.8 ps at
  FF, no pin over its electrical limits.
- Final swap (flow/final_swap.tcl): _62066_ (OA21x2) to SLVT, res0_valid +20.4 ps,
  res1_valid +41.3 ps; setup +3.8 ps at SS (slot1_entry[1]_reg to
  stash1_result[5]_reg), hold +6.8 ps at FF.

.. code-block:: text

   extract slow: setup WNS -22.4 ps TNS -23.9 ps, hold WNS 12.7 ps TNS 0.0 ps
   extract fast: setup WNS 233.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   final_swap: res0_valid setup -22.4 ps; _62066_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL, setup 20.4 ps
   final_swap: 1 cells to the fastest flavour; 0 pins over their electrical limits and setup 3.8 ps at the slow corner left
   final slow: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
   final fast: setup WNS 244.8 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

These are the flow's own figures, on the fakeram views, and are estimates.

The picture is runs/lkup_top_eco_route.png.

The project's own checks on the result
--------------------------------------

Run in a checkout at 8013b8f, the RTL and scripts of the layout (the mover's RTL
changed at 5b88c0c, after this layout was made).

.. code-block:: text

   PASS  changed cells: 75 of 49323 cells (0.15%, at most 3%): 0 added, 0 removed, 75 resized, 74 moved; registers added [], tiles changed []
   PASS  result pins: 74 pins on M7 at the north edge between 356.064 and 696.072 um, in port order; 0 misplaced []
   PASS  chip tracks blocked: 3657 of 10971 M7 tracks, 0 without an obstruction over the die
   PASS  chip tracks free: 0 shapes of this block on a chip track []
   check_eco_top self-test: every check failed on its damage
   SCAN SHIFT PASS (16 chains, 0 errors)
   flat timing top SS func: setup 3.8 ps tns 0.0, hold 4.9 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top SS shift: setup 627.7 ps tns 0.0, hold 4.9 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top FF func: setup -, hold 6.8 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass
   flat timing top FF shift: setup -, hold 6.8 ps tns 0.0, unannotated 0 (3411 open outputs, 4 drivers without load): pass

No hold cell was taken off the input paths this time (top-eco-2 took 6), so the
changed cells are the 74 port buffers, moved and resized, and the final swap's cell.

Sign-off
--------

``signoff run signoff/lkup_top_eco.toml -j 12 --record`` in the checkout at 8013b8f,
with the tile's recorded run and top-route-10's routed database as the frozen start,
gave SIGNOFF PASS, and its figures replace top-eco-2's in runs/signoff.csv. It took
6,856 s, beside the top's next layout at eight threads. The tool's lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 171 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 282 s
   PASS  crossings    8 of 8 items passed, 303 s
   PASS  frozen       4 of 4 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 763 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  lvs          7 of 7 items passed, 1461 s
   PASS  grid         7 of 7 items passed, 1715 s
   PASS  macros       7 of 7 items passed, 3477 s
   PASS  power        4 of 4 items passed, 3810 s
   PASS  parasitics   3 of 3 items passed, 4500 s
   PASS  electrical   13 of 13 items passed, 4500 s
   PASS  slack        33 of 33 items passed, 4502 s
   PASS  corners      11 of 11 items passed, 4502 s
   PASS  drc          3 of 3 items passed, 4522 s
   PASS  ir           2 of 2 items passed, 5722 s
   PASS  exceptions   3 of 3 items passed, 6090 s
   PASS  clocks       16 of 16 items passed, 6091 s
   PASS  constrained  19 of 19 items passed, 6091 s
   PASS  sdc          21 of 21 items passed, 6091 s
   PASS  routing      6 of 6 items passed, 6856 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=39299 cell_area_um2=8345.8 wire_length_um=9.5325e+05 power_mw=263.7 period_ns=1.25
            setup_slack_ns=0.003777 hold_slack_ns=0.006762 timed_endpoints=55555 exceptions=14
            excepted_endpoints=22758 max_delays_ns=11.25 eco_changed_cells_pct=0.30214
   SIGNOFF PASS lkup_top_eco: 31 passed; not applicable: antenna, faults, record

   slack setup/func/SS | 0.003777 ns (at least 0), slot1_entry[1]_reg/QN to stash1_result[5]_reg/D
   slack output_setup/func/SS | 0.020419 ns (at least 0), u_core_reset_sync.second_stage_reg/QN to res0_valid
   slack hold/func/FF | 0.006762 ns (at least 0), u_merge.ce_total[4]_reg/QN to u_apb.core_status[286]_reg/D
   slack setup/shift/SS | 0.79314 ns (at least 0), scan_en to u_tile_n3/scan_en
   ir drop/VDD | 1.0817 % (at most 1.6), 7.57 mV at u_tile_n2 (438.549, 281.81)
   ir drop/VSS | 1.0437 % (at most 1.6), 7.31 mV at u_tile_s3 (613.557, 71.21)
   clocks slew/func/TT | 50.927 ps (at most 60), port_valid[1]_reg/CLK; 0 of 10313 pins over
   clocks port_skew/func/SS/clk | 0.043371 ns (at most 0.0625), fill_counts[61]_reg/CLK at 0.6772, mean 0.6339; 0 of 298 port registers over

The DRC deck ran on 512 of the die's 2,556 windows, as in every top sign-off. The
effective functional constraints at SS carry -max 0.688 ns on the key inputs and
-max 0.625 ns on the result outputs, against u_reorder.entry_data[169]_reg/CLK, the
pin that the hand-off SDC names too: ``make handoff-check`` passes for the tile, the
base top and the ECO revision (run in the same checkout after the sign-off). Its
frozen check found no change to the ports, the logic, the clock tree or the outline
against top-route-10's database.

IR drop, power and every slack through an SRAM rest on the abstract fakeram models and
are estimates. synth_cells (39,299) is counted from the checkout's RTL at 8013b8f; the
mover's circular choice at 5b88c0c is not in this layout.
