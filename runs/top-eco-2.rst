ECO revision on top-route-8
===========================

top-eco-2 builds the ECO revision (result lanes on the east half of the north edge,
key inputs at 688 ps and result outputs at 625 ps) on the signed-off base database of
top-route-8, with ``make flow-top-eco FLOW_THREADS=4`` at commit 59d9d60 (the base's
final database taken as built, ``make -o build/flow/lkup_top/final.odb``, since the
final swap's script had changed after the base was signed off and is shown to change
nothing on it; see top-route-8's record).

Stages
------

- Pins (eco/pins.py): 74 result pins on M7 at the north edge from 637.968 to 694.032
  um, 0.768 um apart; M7 over the north row opened from 637.856 to 694.144 um (1,443
  obstructions cut into 198).
- Buffering (eco/buffer.tcl): 74 port buffers moved under their pins, no repeater
  needed; 6 hold cells taken off the input paths (2 kept, with 30 ps of hold slack
  without them); 148 nets routed again and 354 more on 290 cells beside the changed
  ones. Its estimate on the global routes: result outputs setup +217.9 ps, result
  ready +121.7 ps, key inputs +53.0 ps at SS.
- Detailed route of the changed nets (flow/route_changed.sh, every other net held):
  a first try that kept the 4,458 nets near the changed nets' guides as ordinary nets
  left 825 violations after the router's first pass and was stopped; with every
  other net held, 511 nets routed clean in each attempt, and the router's own check
  then found 36, 17 and 3 corner-spacing and end-of-line violations against held nets
  at the east end of the spine (x 687 to 695 um, y 175 to 182 um) in attempts 1 to 3;
  attempt 4 (45 nets kept as ordinary nets) was clean. 1,723 s for the last attempt.
- Extraction: setup -4.3 ps at SS on res0_ready to u_reorder.g_stage[3]'s clock gate
  enable (the pin is now at the north edge), hold +4.8 ps at FF, no pin over its
  electrical limits. The buffering stage's +121.7 ps estimate for the ready inputs
  did not hold on the extracted wires; why the estimate was that far off was traced
  later (below, "The buffering stage's estimate").
- Final swap (flow/final_swap.tcl): _38880_ (AND2x2) to SLVT, setup +5.2 ps at SS;
  hold +4.8 ps at FF.

The project's own checks on the result
--------------------------------------

.. code-block:: text

   PASS  changed cells: 81 of 49081 cells (0.17%, at most 3%): 0 added, 6 removed, 75 resized, 74 moved
   PASS  result pins: 74 pins on M7 at the north edge between 356.064 and 696.072 um, in port order
   PASS  chip tracks blocked: 3657 of 10971 M7 tracks, 0 without an obstruction over the die
   PASS  chip tracks free: 0 shapes of this block on a chip track

The self-test (make flow-top-eco-check-test) shows each check failing on a database
that it damages in memory.

Sign-off
--------

The whole sign-off run (``signoff run signoff/lkup_top_eco.toml -j 12 --record``, the tile's recorded run and the base's routed database as the frozen start) gave SIGNOFF PASS, and its figures are recorded in runs/signoff.csv. The tool's lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 173 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  frozen       4 of 4 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 581 s
   PASS  rtl          7 of 7 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  power        4 of 4 items passed, 1482 s
   PASS  parasitics   3 of 3 items passed, 1832 s
   PASS  electrical   13 of 13 items passed, 1832 s
   PASS  slack        33 of 33 items passed, 1833 s
   PASS  corners      11 of 11 items passed, 1833 s
   PASS  grid         7 of 7 items passed, 2056 s
   PASS  placement    4 of 4 items passed, 2222 s
   PASS  lvs          7 of 7 items passed, 3168 s
   PASS  crossings    6 of 6 items passed, 3224 s
   PASS  macros       7 of 7 items passed, 3388 s
   PASS  ir           2 of 2 items passed, 3733 s
   PASS  constrained  19 of 19 items passed, 4026 s
   PASS  exceptions   3 of 3 items passed, 4026 s
   PASS  clocks       16 of 16 items passed, 4026 s
   PASS  sdc          21 of 21 items passed, 4027 s
   PASS  routing      6 of 6 items passed, 5001 s
   PASS  drc          3 of 3 items passed, 5190 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_keys_per_cycle=1.958 bench_idle_latency_cycles=11 bench_repeat_keys_per_cycle=2 synth_cells=38824 die_area_um2=2.4798e+05 core_area_um2
   SIGNOFF PASS lkup_top_eco: 31 passed; not applicable: antenna, faults, record

slack setup/func/SS: 0.004521 ns (at least 0), key1_data[1] to port1_data[1]_reg/D
slack hold/func/FF: 0.004798 ns (at least 0), lookup1_result[19]_reg/QN to u_reorder.entry_data[202]_reg/D

IR drop, power and every slack through an SRAM rest on the abstract fakeram models and are estimates.

Port budgets: the run's effective func constraints at SS
(build/signoff/lkup_top_eco/timing/func/SS/effective.sdc) carry -max 0.688 ns on the
130 key input ports and -max 0.625 ns on the 72 result output ports (the other two
result pins are the ready inputs, at 563 ps), so the
revision's own entries bind rather than the catch-all. Sign-off counts
eco_changed_cells_pct 0.316% (at most 3%), the project's check 0.17% (81 of 49,081
cells): the two count differently (sign-off's definition is its own), and both are
far under the limit. Its frozen check found 0 changes to the ports, the logic, the
clock tree and the outline against top-route-8's database.


Flat timing of the revision
---------------------------

``make flat-timing-eco`` (commit after 8df4ca8 that adds it) on top-eco-2's final netlist and
parasitics with the tile's, the revision's functional constraints (key inputs at 688 ps,
result outputs at 625 ps) and the unchanged shift constraints, in OpenSTA::

   flat timing top SS func: setup 5.6 ps tns 0.0, hold 16.9 ps tns 0.0, unannotated 0 (3408 open outputs, 8 drivers without load): pass
   flat timing top SS shift: setup 4026.3 ps tns 0.0, hold 16.9 ps tns 0.0, unannotated 0 (3408 open outputs, 8 drivers without load): pass
   flat timing top FF func: setup -, hold 4.8 ps tns 0.0, unannotated 0 (3408 open outputs, 8 drivers without load): pass
   flat timing top FF shift: setup -, hold 4.8 ps tns 0.0, unannotated 0 (3408 open outputs, 8 drivers without load): pass
   flat timing top: 4 of 4 sessions pass

The drivers without load are the base revision's (paddr[1:0] and the six loadless
buffers). The figures rest on the abstract SRAM models and are estimates.

The same run with ``--break`` on the revision's parasitics (the net _00000_ taken out
of a copy of its SPEF) fails all four sessions, each with "1 drivers without
parasitics, first _49220_/Y" and "flat timing top: 0 of 4 sessions pass".

The buffering stage's estimate
------------------------------

A probe after commit bb0d0e7 ran eco/buffer.tcl on top-eco-2's pins database up to its
path figures and reported the worst ready path with its clock
(report_checks -format full_clock_expanded), and the same path on the extracted
database with its parasitics (a copy of the script and a scratch session, not part of
the flow). The launch clock of res1_ready to res1_data[5]_reg, both ways:

.. list-table::
   :header-rows: 1

   * - stage
     - estimate: load (fF), arrival (ps)
     - extracted: load (fF), arrival (ps)
   * - clkbuf_0_clk/Y
     - 2.3, 42.4
     - 9.7, 105.3
   * - clkbuf_1_0_0_clk/Y
     - 1.2, 89.2
     - 11.6, 165.9
   * - port budgets' reference register
     - a u_stash entry register, 514.4
     - done_result[21]_reg, 707.0 (711.7 at the pin)

The stage opens the routed base database in a session of its own and estimates
parasitics from the global routes (estimate_parasitics -global_routing). Only the nets
that it routes again have global routes in that session, so every other net, the whole
clock tree with it, carries its pins' load and no wire. The clock arrived up to about
200 ps early, and the port budgets' reference register, the one nearest the mean
arrival, was another register, so each ready path started 197 ps earlier against its
capture clock than on the extracted wires: +121.7 ps estimated against -4.3 ps
extracted. Reading the base revision's parasitics for the nets that the stage does not
change (read_spef, then estimates for the changed nets only) would remove the error;
the stage was not changed, since a release build was running on it.
