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
  did not hold on the extracted wires; why the estimate was that far off was not
  traced.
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

The whole sign-off run (``signoff run signoff/lkup_top_eco.toml --record``) had not finished when this record was written.
