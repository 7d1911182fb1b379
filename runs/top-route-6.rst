Top rebuilt at a placement density of 0.45
==========================================

top-route-5's global route needed overflow passes and took 77 minutes, and its detailed
router left 29,649 violations after its first pass, at a pace that would not end in the
time left. Its global-route picture showed the spine's logic packed into one cluster
about 140 um wide at the spine's centre, with three to five times the spine's mean
routing demand on M2 to M4 over the queue's fixed block. top-place-3 placed the same
scan database at a density of 0.45 instead of 0.60 and widened the cluster to about
170 um for 18 ps less slack at global placement. This build takes that setting into the
flow (commit 2846607) and changes nothing else.

The stages from chain stitching on ran by ``make flow-top`` at twelve threads. The
stages before them did not run again: synthesis, floorplan, grid and scan swap take no
input that the density changes, so their databases from top-route-5 were kept (touched
so that make takes them as newer than the new settings' checksum), and the global
placement is top-place-3's own database, made by the flow's global placement script
at twelve threads from the same scan database with the same settings but the density.
A clean build repeats them at the same thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - +62.9
     -
     - top-place-3's database; 2,007 s (top-route-5 at 0.60: +81.2)
   * - detailed placement
     - +59.0
     - +10.1
     - 390 s, 76% of the core area with the tiles
   * - clock tree
     - +20.9
     - +20.5 (SS), +1.0 (FF)
     - 338 s (top-route-5: +33.4, +15.9 and +12.5)
   * - global route
     - +6.0 (slot1_entry[5]_reg to g_bank[9].u_bank_port.u_launch_gate.u_icg/ENA, 9
       levels, 310.6 um)
     - +15.7 (SS), +11.8 (FF)
     - no overflow, 16.6% used (M2 28.7%); 11 extra passes against overflow in the
       first global route, as in top-route-5; 47 registers and clock gates on leaf
       buffers of their own, 98 delay buffers on 62 clock gates and port registers,
       190 hold buffers in the first repair round and none in the second; 3,266 s
       (top-route-5: 4,601 s)
   * - detailed route
     -
     -
     - 25,242 violations after the first pass (70 min; top-route-5: 29,649 in 77
       min), 4,949 after the second (111 min), 3,607 after the third, 88 after the
       fourth, 34 at 70% of the fifth (over four hours in all); peak 19.6 GB; the
       result of its end is not in this record

The global route's electrical report still lists the inputs of four clock-tree leaf
buffers (clkbuf_leaf_37 to 41_clk_regs/A, 339 to 344 ps at SS against 320, top-route-5:
420 to 423 ps) and one repeater input; top-route-4's extracted sign-off probe had
shown no such clock pin, so these are read as the global route's estimate of the
clock wires until an extracted figure exists.

The global-route picture (runs/lkup_top_global_route_6.png) shows the central
cluster from about x = 255 to 428 um, against 270 to 410 um in top-route-5, with
the rest of the spine still nearly empty.

Detailed routing
----------------

The lower density took a tenth off the first pass's violations and time, but the
second pass took 111 minutes and the third about 75, where top-route-4's whole
detailed route took 127. The
router's CPU time was 7.3 times its wall time in both passes at twelve threads, so
most of the time is spent in a part of the die that few threads work on at once.
Where the violations lie was not read: the router writes its marker report only at
its end. The change of density alone therefore does not bring the top's detailed
route to a time that leaves room for the post-route repair and sign-off in one
working session. The next step that the records support is to
lower the pin density in the cluster itself (cell padding in the spine, whose area
is mostly empty) and to read the router's markers by place once a route ends.

A nice-level CI run (three threads) shared the machine with the second pass for
about 25 minutes.
