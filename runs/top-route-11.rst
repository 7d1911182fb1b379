top-route-11: the top with the circular relocation choice
=========================================================

The layout of the top at commit 5b88c0c, whose mover takes the next untried bank above
the start threshold after the bank that it took last, in circular order. Only the
top's RTL changed, so the tile of tile-route-6 (rebuilt in top-route-10) is reused as
it is. The run is ``make flow-top flow-top-scan handoff-top`` at eight threads, in a
checkout of 5b88c0c with a build folder of its own that holds a copy of the tile's
build and checksums, so that top-route-10's database stays the base of the ECO
revision top-eco-3 while this run goes on. The stages up to the repair route ran at
5b88c0c; the commits after it up to fe6b819 change the bench, documents and records, and
no flow input. The port stage and the final stage come from commits 1562156 and 013f5d9
(below), and every stage from the port stage on ran at 013f5d9.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - figures
     - top-route-10
   * - synthesis
     - 130
     - 39,554 cells
     - 39,307 cells
   * - global placement
     - 1,837
     -
     - 1,233 s
   * - detailed placement
     - 384
     -
     - 273 s
   * - clock tree
     - 251
     - setup +30.5 ps (SS), hold +14.5 ps (SS), +12.5 ps (FF); 1,599 hold buffers
     - +31.6, +13.7, +11.7
   * - global route
     - 2,302
     - no overflow (M2 30.8% used, M4 24.7%), 1,051,317 um; setup +30.6 ps (SS),
       hold +15.7 ps (SS), +7.3 ps (FF)
     - no overflow, 1,044,642 um; +30.1, +15.2, +15.0

Detailed route, extraction and post-route repair
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - figures
     - top-route-10
   * - detailed route
     - 10,780
     - 22,816 violations after the first pass, then 4,279, 3,091, 73, 8, 6, 6 and 0;
       peak 20.1 GB
     - 25,160, 4,256, 3,117, 96, 9, 9, 0 in 7,692 s
   * - extraction
     -
     - setup -27.8 ps (TNS -73.7) at SS; hold -15.2 ps at FF (TNS -94.2), +4.3 ps at SS
     - -20.7 (TNS -412.6); -11.7 (TNS -37.8)
   * - post-route repair
     - 248
     - setup +5.8 ps, hold +5.3 ps (estimates before routing); 11 hold cells, 20
       cells new or resized, 41 nets to route
     - +5.5, +6.4; 274 nets to route

The mover's new select logic adds 247 cells at synthesis. The run times are longer
than top-route-10's because the ECO revision's build and sign-off shared the machine
with this run (the top's stages ran at nice 10).

The RTL of this run, with the bench of commit 0c3c0bb (``make ci-function-top``),
reads FIGURE keys_per_cycle 1.958, repeat_keys_per_cycle 2.000 and idle_latency_cycles
11, the figures of top-route-10's RTL, with bench 16 of 16, coverage 99.5% of lines and
97.7% of branches, and mutants 29 of 30 and 19 of 20 (survivors 27 and 101).

Repair route
------------

The route of the changed nets (flow/route_changed.sh, every other net held) routed 112
nets or rewired them in its first attempt. The router ended with none each time, and
its own check after each attempt found violations against held nets, which the next
attempt routed again:

.. list-table::
   :header-rows: 1

   * - attempt
     - violations against other nets
     - routed nets to route again
   * - 1
     - 33 (28 other nets)
     - 21
   * - 2
     - 11
     - 11
   * - 3
     - 16
     - 9
   * - 4
     - 11
     - 8
   * - 5
     - 6
     - 4
   * - 6
     - 10
     - 3
   * - 7
     - 7
     - 3
   * - 8
     - 11
     - 3
   * - 9
     - 4
     - 3
   * - 10
     - 3
     - 2
   * - 11
     - 4
     - 1
   * - 12
     - 0 (82 markers among nets that kept their wires, not judged)
     - none

Attempt 1 ran in the session before; its stop cut attempt 2, and ``make flow-top
flow-top-scan handoff-top`` at eight threads resumed at attempt 2 with the same key.
Attempts 2 to 12 took 3 h 8 min, about 16 minutes each (the last 860 s, 11.1 GB). The
markers were M2 and M3 corner spacing and M3 end-of-line rules around x 225 to 245 um
and x 320 to 346 um, y 150 to 200 um, the region where top-route-10's last attempts met
held nets too. Attempt 10 used up the limit of REPAIR_ROUTE_ATTEMPTS (10); the same
make with ``REPAIR_ROUTE_ATTEMPTS=20`` resumed at attempt 11, which does not change what
is routed (the limit is not in the resume key).

Input port stage
----------------

The final stage then stopped: its extracted parasitics read 389 to 405 ps of slew at
SS at the four loads of test_mode, against the Liberty limit of 320 ps, and
flow/final_swap.tcl had no cell driver to swap, since test_mode drives its loads
straight from its pin. buffer_ports skips an input held by case analysis, and the
functional constraints hold test_mode at 0; repair_design in the post-route repair
left the net as well (its report before repair read 337 to 352 ps there). Its loads
lie 141 to 177 um from the pin at the south edge.

A new stage, flow/port_repeat.tcl (commit 1562156), puts a buffer halfway between the
pin and the centre of the loads of each input without a port buffer whose loads lie
further than 100 um from the pin, on the routed database of the repair route, and
routes the changed nets in the same way (stage port_route). Here it added one BUFx4 (L)
on test_mode at 355.1, 79.5 um; scan_en (three loads within 51.3 um) and the key inputs
(one port register within 13 um each) were left as they are. The final stage then had
no pin over its limits, and left setup +0.2 ps at SS after the swap. The final swap now
treats setup paths under +3 ps (it failed, and fails, only under zero), because ``make
flat-timing`` had read top-route-10's setup 0.8 ps under the top's own figure; with it,
the final stage swapped 9 cells to SLVT and left +4.3 ps.

``make flat-timing`` on that layout then passed in functional mode (setup +4.3 ps, hold
+9.1 ps at SS; hold +5.5 ps at FF) and failed in shift mode: hold -19.8 ps at SS and
-15.2 ps at FF, from scan_en to the SE pins of prdata[14]_reg and prdata[20]_reg, which
the port drove straight from its pin, with their pclk arriving 22 ps after the mean. In
shift mode the scan enable is an input on pclk; the flow's functional constraints put it
on clk, whose hold checks to pclk are false, so no repair stage had seen these paths.
The sign-off run that had started on that layout was stopped, and the ECO build beside
it too.

The port stage (commit 013f5d9) now also reads the extraction's parasitics, times the
scan enable on pclk at the minimum as the shift constraints do, and gives each SE pin
under 10 ps of hold a hold cell of its own: here -19.2 and -20.9 ps, one HB4xp67 (L)
each, +14.1 and +13.5 ps in the stage's own estimate. The stage and everything after it
ran again at that commit.

Final stage, scan shift, checks and flat timing
-----------------------------------------------

``make flow-top flow-top-scan handoff-top`` at 013f5d9, from the port stage on:

.. code-block:: text

   port stage             135 s: test_mode, one BUFx4 (L) repeater; prdata[14]_reg/SE
                          -19.2 ps and prdata[20]_reg/SE -20.9 ps from scan_en, one
                          HB4xp67 (L) each, +14.1 and +13.5 ps (stage estimate)
   port route             144 s, 5 nets, router clean; check 78 s, 0 violations
   final extraction       232 s
   final swap             193 s: 9 cells to the fastest flavour; 0 pins over their
                          electrical limits and setup 4.3 ps at the slow corner left
   final slow: setup WNS 4.3 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
   final fast: setup WNS 297.9 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
   Design area 180330 um^2 77% utilization.
   scan shift: 16 chains, 96 bits each through 612 to 2,658 flops, 0 errors
   SCAN SHIFT PASS

These are the flow's own figures on the fakeram SRAM views, so they are estimates. The
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC a mode) were
written to build/handoff/lkup_top. At 013f5d9:

- ``make flow-top-check`` and ``make flow-top-check-routed`` passed all their checks
  (tile places and orientations, channels of 10.008 um, pin sides, chip M7 tracks with
  0 shapes of this block on them, signal and supply layers, port and bank registers,
  10,309 scan flops, supply pins); SLVT share 0.0% of 42,641 cells placed and 0.9% of
  50,147 routed (432 SL cells).
- ``make xcheck`` passed: no unknown control output in 382 clk and 47 pclk samples.
- ``make flat-timing`` (OpenSTA over the routed top's and tile's netlists with their
  extracted parasitics) passed all four sessions:

.. code-block:: text

   flat timing top SS func: setup 4.3 ps tns 0.0, hold 9.1 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top SS shift: setup 764.9 ps tns 0.0, hold 9.1 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top FF func: setup -, hold 5.5 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top FF shift: setup -, hold 5.5 ps tns 0.0, unannotated 0 (3415 open outputs, 5 drivers without load): pass
   flat timing top: 4 of 4 sessions pass

The five drivers without load are paddr[1:0] and three buffers (place14208,
place14222, place14243), listed among the README's weaknesses. The layout picture is
runs/lkup_top_route.png.

Sign-off and the ECO revision
-----------------------------

``signoff run signoff/lkup_top.toml -j 7 --record`` started at 013f5d9 on this layout
beside the ECO revision's build on it (``FLOW_THREADS=8 make flow-top-eco
handoff-top-eco flow-top-eco-scan``). Neither had ended when this record was written,
and the end of the working session stops both. By 08:38 UTC, 37 minutes in, the
sign-off had reported these items, which are not a verdict:

.. code-block:: text

   PASS  lock, rebuilt, size, design (14 of 14), structure (7 of 7), equiv (6 of 6),
         bench (16 of 16), coverage (3 of 3), placement (4 of 4), gatesim (24 of 24),
         rtl (7 of 7), crossings (8 of 8), grid
   N/A   frozen, antenna

Timing, electrical, DRC, LVS, IR and the other layout items had not reported. The ECO
build had reached the second attempt of its route of the changed nets.

The sign-off was stopped without a verdict, and runs/signoff.csv has no row for it.

Rebuild on a new machine
------------------------

The build folder of this run, with the ECO revision's partial build in it, did not
outlast the machine: the next working session ran on a new one with an empty build
folder. Both levels were built again from committed files, from commit d3c4cf1 on (the
commit 1a5aa55 made during the build changes documents only); their flow inputs are
those of 013f5d9:

- the tile, ``make flow-tile flow-tile-scan handoff-tile flow-tile-check
  flow-tile-check-routed`` at eight threads, 23 minutes; its scan shift (4 chains, 0
  errors) and both floorplan checks pass. ``signoff run signoff/lkup_tile.toml -j 3``
  (not recorded) read SIGNOFF PASS, 29 passed, with tile-route-6's figures: setup
  +81.7 ps (func, SS), hold +9.9 ps (FF), 18,001 timed endpoints, cell area 2,697.4
  um2, wire length 144,360.6 um, power 32.4 mW (estimate).
- the top, ``make flow-top`` with ``TOP_FLOW_THREADS=12``, the machine having no other
  build. Every stage so far gives the first build's figures at eight threads, so the
  thread count does not change this layout:

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s), twelve threads
     - figures, the same as the first build's
   * - synthesis
     - 89
     - 39,554 cells
   * - global placement
     - 1,112
     -
   * - detailed placement
     - 254
     -
   * - clock tree
     - 188
     - 1,599 hold buffers; setup +30.5 ps (SS), hold +14.5 ps (SS), +12.5 ps (FF)
   * - global route
     - 1,281
     - 1,051,317 um; setup +30.6 ps (SS), hold +15.7 ps (SS), +7.3 ps (FF)
   * - detailed route
     - 5,468 (21.9 GB)
     - 22,816 violations after the first pass, then 4,279, 3,091, 73, 8, 6, 6 and 0
   * - extraction
     - 120
     - setup -27.8 ps (TNS -73.7) at SS; hold -15.2 ps at FF (TNS -94.2)
   * - post-route repair
     - 133
     - setup +5.8 ps, hold +5.3 ps (estimates before routing); 11 hold cells
   * - repair route
     - 6,012 for attempts 1 to 12
     - checks 33, 11, 16, 11, 6, 10, 7, 11, 4, 3 and 4 violations against held nets,
       clean in attempt 12; the stage stopped at the limit of ten attempts and ``make
       flow-top REPAIR_ROUTE_ATTEMPTS=20`` resumed it at attempt 11
   * - port stage
     - 68
     - one BUFx4 (L) on test_mode at 355.1, 79.5 um; one HB4xp67 (L) each on
       prdata[14]_reg/SE (-19.2 ps) and prdata[20]_reg/SE (-20.9 ps), +14.1 and +13.5 ps
   * - port route
     - 75
     - router clean; check 0 violations
   * - final extraction and swap
     - 120 and 110
     - 9 cells to the fastest flavour; setup +4.3 ps at SS, hold +12.2 ps (SS) and +5.7
       ps (FF); 180,330 um2 (77%)

The attempts took 6 to 10 minutes each here against about 16 in the first build,
which shared the machine with the ECO revision's build and sign-off. The layout
picture drawn from this database is byte for byte runs/lkup_top_route.png.

On this database, at 1a5aa55: the scan shift passes through all 16 chains (612 to
2,658 flops, 0 errors); ``make flow-top-check`` and ``make flow-top-check-routed`` pass
(SLVT 0.0% of 42,641 cells placed, 0.9% of 50,147 routed, 432 SL); ``make xcheck``
passes (382 clk and 47 pclk samples); ``make flat-timing`` passes all four sessions with
the first build's figures (setup +4.3 ps and hold +9.1 ps at SS func, shift setup +764.9
ps, hold +5.5 ps at FF). The hand-off views were written to build/handoff/lkup_top.

Sign-off of the rebuild
-----------------------

``signoff run signoff/lkup_top.toml -j 6 --record`` started at 18:58 UTC on the
rebuilt database, beside the ECO revision's build (run top-eco-4). It had no verdict
when the working session ended, and its end stops the run. By then it had reported:

.. code-block:: text

   PASS  lock, rebuilt, size, design (14 of 14), structure (7 of 7), equiv (6 of 6),
         bench (16 of 16), coverage (3 of 3), crossings (8 of 8), grid (7 of 7),
         macros (7 of 7), gatesim (24 of 24), rtl (7 of 7), mutants (2 of 2),
         lvs (7 of 7), placement (4 of 4), power (4 of 4), electrical (13 of 13),
         parasitics (3 of 3), slack (33 of 33), corners (11 of 11), exceptions,
         (3 of 3), constrained (19 of 19), sdc (21 of 21), ir (2 of 2),
         routing (6 of 6)
   FAIL  clocks       15 of 16 items passed, 2892 s
         fail port_skew/func/SS/clk: 0.063267 ns (at most 0.0625), port_valid[1]_reg/CLK at 0.7502, mean 0.687; 2 of 297 port registers over
   N/A   frozen, antenna

The clocks group fails: at SS two of the 297 port registers are clocked more than
62.5 ps from the mean clk arrival at the port registers, the worst port_valid[1]_reg at
63.3 ps after it (top-route-10's sign-off read 44.0 ps). So this layout would not sign
off as it is. The flow's own checks do not measure this figure. The cause, the second
register and a mend in the flow have not been looked at yet.

Its STA tables (build/signoff/lkup_top/timing, the worst slack of each session) read
setup +4.3 ps (func) and +901.8 ps (shift) at SS, hold +12.2 ps at SS and +5.7 ps at
FF; these rest on the fakeram views and are estimates. The run prints the bench's
figures only at its end; ``signoff run signoff/lkup_top.toml --only
lock,design,bench,coverage,mutants`` on the same RTL and bench (commit d3c4cf1), run
the same day, read 1.958 keys a cycle, 2.000 for one repeated key and 11 cycles of
latency, with mutant survivors 27 and 101 as before. DRC (251 of its 512 windows
done at 20:04 UTC), levels, goals, faults and record had not reported, so this is not a
sign-off.
