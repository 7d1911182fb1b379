ECO revision on top-route-11
============================

top-eco-4 builds the ECO revision (result lanes on the east half of the north edge,
key inputs at 688 ps and result outputs at 625 ps) on the routed base database of
top-route-11, in that run's rebuild on a new machine, with ``FLOW_THREADS=8 make
flow-top-eco handoff-top-eco flow-top-eco-scan`` at commit 1a5aa55 (flow and ECO
scripts as at 013f5d9). It ran beside the base top's sign-off. The build is not
signed off: its sign-off run had not started when the working session ended.

Stages
------

- Pins (eco/pins.py): 74 result pins on M7 at the north edge from 637.968 to 694.032
  um, 0.768 um apart; M7 over the north row opened from 637.856 to 694.144 um (1,443
  obstructions cut into 198). 15 s.
- Buffering (eco/buffer.tcl): 74 port buffers moved under their pins, no repeater; 15
  hold cells taken out and 10 made smaller on the input paths. Its estimate on the
  global routes at SS: result outputs setup +204.1 ps, result ready +51.9 ps, key
  inputs +52.2 ps; hold at FF +71.8, +62.3 and +62.0 ps. 86 s.
- Detailed route of the changed nets (flow/route_changed.sh, every other net held),
  four attempts in 21 minutes, the last one clean:

  .. list-table::
     :header-rows: 1

     * - attempt
       - nets routed or rewired
       - violations against other nets
       - nets to route again
     * - 1
       - 534
       - 20 (18 other nets)
       - 17
     * - 2
       - 22
       - 6 (2 other nets)
       - 2
     * - 3
       - 8
       - 2 (2 other nets)
       - 2
     * - 4
       - 5
       - 0
       - 0

- Extraction: setup -29.5 ps (TNS -78.7) at SS, hold +12.2 ps at SS and +6.4 ps at
  FF. 122 s.
- Final swap (flow/final_swap.tcl): 12 cells to the fastest flavour; 0 pins over
  their electrical limits; setup +3.7 ps at SS, hold +12.2 ps (SS) and +6.4 ps (FF);
  180,334 um2 (77%). 114 s.

These are the flow's figures on the fakeram SRAM views, so they are estimates. The
layout picture drawn from the final database is byte for byte
runs/lkup_top_eco_route.png, which top-eco-3 drew.

Checks
------

.. code-block:: text

   PASS  changed cells: 111 of 50155 cells (0.22%, at most 3%): 0 added, 15 removed, 96 resized, 74 moved; registers added [], tiles changed []
   PASS  result pins: 74 pins on M7 at the north edge between 356.064 and 696.072 um, in port order; 0 misplaced []
   PASS  chip tracks blocked: 3657 of 10971 M7 tracks, 0 without an obstruction over the die
   PASS  chip tracks free: 0 shapes of this block on a chip track []
   check_eco_top: all passed
   check_eco_top self-test: every check failed on its damage
   SCAN SHIFT PASS (16 chains, 612 to 2,658 flops, 0 errors)
   flat timing top SS func: setup 1.5 ps tns 0.0, hold 9.1 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top SS shift: setup 764.9 ps tns 0.0, hold 9.1 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top FF func: setup -, hold 6.5 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top FF shift: setup -, hold 6.5 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top: 4 of 4 sessions pass

``make flow-top-eco-check``, its self-test, the scan shift and ``make flat-timing-eco``
pass. Flat timing reads setup +1.5 ps at SS, 2.2 ps under the revision's own final
figure of +3.7 ps; on top-eco-3 flat timing read +3.8 ps, as its sign-off did. The hand-off views were written to
build/handoff/lkup_top_eco. ``make handoff-check`` needs the revision's sign-off run
and has not run.

Open
----

- ``signoff run signoff/lkup_top_eco.toml --record``: not run.
- ``make handoff-check`` over the three levels: not run.
