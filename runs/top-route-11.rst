top-route-11: the top with the circular relocation choice
=========================================================

The layout of the top at commit 5b88c0c, whose mover takes the next untried bank above
the start threshold after the bank that it took last, in circular order. Only the
top's RTL changed, so the tile of tile-route-6 (rebuilt in top-route-10) is reused as
it is. The run is ``make flow-top flow-top-scan handoff-top`` at eight threads, in a
checkout of 5b88c0c with a build folder of its own that holds a copy of the tile's
build and checksums, so that top-route-10's database stays the base of the ECO
revision top-eco-3 while this run goes on. The later commits up to the landing change
the bench, documents and records, and no flow input.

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
nets or rewired them in its first attempt. The router ended with none, and its own
check then found 33 violations against other nets (28 other nets), corner spacing on
M2 and M3 among them near x 691 to 694 um, y 185 um. It named 21 nets to route again
in attempt 2. The working session ended during that attempt, which stops the run. The
next run at eight threads resumes after attempt 1 from its database. The final stage,
the scan shift, the hand-off views, flat timing, sign-off and the ECO revision on this
layout have not run.
