Top rebuilt with the resized grid, the grant registers at the spine's centre and leaf and port balancing
========================================================================================================

The top was rebuilt from synthesis on the views of tile-route-5 (``make
build/flow/lkup_top/extract.odb``), at eight threads to the clock tree and at twelve
from global route on. Each change came from a class of top-route-3's misses:

- **Grid** (top-grid-1, commit b859734). M8 straps over every tile M6 strap, three
  cuts a stack, M9 straps 3.0 um wide.
- **Setup on the grant's fan-out.** The grant and slot registers (24 cells) are fixed
  at the spine's centre by the floorplan stage. In top-route-3 they sat 100 um west
  of it beside the queue, which the key pins pull west, and bank 7's launch gate was
  385 um away.
- **Clock slew.** A register or clock gate more than 50 um from its leaf buffer gets a
  copy of that buffer, at the same depth, halfway to the driver (global route stage,
  before the gated branches are balanced). In top-route-3 the pclk leaf to the APB
  registers also ran 110 um south to the APB reset synchroniser, whose flops are not
  scan flops, so the clock tree stage's own far-register rule (scan flops only) left
  it. 32.8 fF of wire gave 116 ps at u_apb.handshake_q[2]_reg/CLK.
- **Port skew.** A free-running port register more than 40 ps before the
  free-running mean gets a delay buffer of its own, in the same stage.

Two attempts at the global route stage stopped before this build: GRT-0116, since the
new leaf buffers sat at their midpoints over u_tile_s1 until the next legalisation
(they are now legalised at once), and DRT-0222 in detailed routing, since a clock
tree buffer that had driven one far register was left with no load (single-load
leaves are now left alone, and an emptied buffer is removed).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - +34.9
     -
     - top-route-3: -2.4; 1,561 s
   * - detailed placement
     - +9.7
     - +14.6 (SS)
     - top-route-3: -28.3
   * - clock tree
     - +27.6
     - +8.2 (FF)
     - top-route-3: +42.3 and +12.4
   * - global route
     - +32.3
     - +15.0 (FF)
     - no overflow, 15.4% used; 31 registers and clock gates on leaf buffers of their
       own, 80 delay buffers on 58 clock gates and port registers; 1,591 s at twelve
       threads
   * - detailed route
     -
     -
     - 26,080, 5,372, 4,309, 90, 8, 8, 0 violations; 7,595 s at twelve threads, 23.3 GB
   * - extracted
     - -28.5 (TNS -83.0, 5 endpoints)
     - +0.4 (FF)
     - 145 s; 6 slew pins over at SS, worst 0.346 ns at output16954/A

Hold at FF is met after extraction (top-route-3: -8.1 ps). Setup is worse. The
worst path runs from slot1_entry[3]_reg to g_bank[6].u_bank_port.req_key[20]_reg over
585 um of wire::

    -28.5  11 levels  585.4 um  slot1_entry[3]_reg/QN  g_bank[6].u_bank_port.req_key[20]_reg/D
    -18.7  18 levels  253.5 um  slot1_entry[1]_reg/QN  stash1_result[13]_reg/D
    -17.5  11 levels  584.3 um  slot1_entry[1]_reg/QN  g_bank[6].u_bank_port.req_key[47]_reg/D
    -14.4  11 levels  383.4 um  slot1_entry[0]_reg/QN  g_bank[5].u_bank_port.u_launch_gate.u_icg/ENA
     -3.9  10 levels  327.4 um  slot1_entry[6]_reg/QN  g_bank[4].u_bank_port.u_launch_gate.u_icg/ENA

The slot registers select the queue entry whose key goes to the bank's request
register. With the slot registers at the spine's centre and the queue still beside
the key pins to the west, that path now runs from the centre to the queue and back
east to bank 6. Fixing the grant registers alone moved the miss from the enables to
the request keys. The queue has to move with them, since the keys' own path from the
port registers to the queue spans a whole cycle.

Global placement of top-route-3 came out 27 ps worse than top-route-2's with the same
top RTL. The cause is the tile's views. Global placement of top-route-3's own scan
database on tile-route-4's views, at eight threads (run top-place-2), gave +25.05 ps,
top-route-2's figure. Between the two tile runs the views' arcs moved by up to 110 ps.
Setup on some bank0 request inputs rose by up to 37 ps, and busy's clock-to-output by
13 ps on one flag.

The post-route repair stage (flow/post_route.tcl) was tried on a copy of top-route-3
(run post-route-1). The cause of DRT-1231 was found and fixed there. The router's
first pass on a routed database keeps only a pin's access points inside the box it
works on, and u_stash.entry_key[286]_reg/SI's own wire ended on a box edge
(x = 303.240 um) with the pin's access point to the west of it. The repair took
setup from -3.0 to +15.7 ps and hold from -8.1 to +6.0 ps on the old parasitics, and
the first routing pass ran without DRT-1231 (1,508 violations, 49 minutes at four
threads, 21.5 GB). The second pass was killed when the machine ran out of memory. The
stage is therefore off at the top (post_route_repair 0), and top-route-4's final
files are its extracted ones.

After extraction, a make of the final files rebuilt the top from synthesis, because
the setting's checksum file had been rewritten by hand, which made it newer than the
stages. It was stopped in the global route stage. The detailed route and extraction
of this run are intact, but the databases from the floorplan to the clock tree in
the build folder now come from that stopped run. No sign-off ran on top-route-4, so
the grid's IR drop, clock slew and port skew of this build are not measured.

Sign-off of four checks
-----------------------

The sign-off command was run on top-route-4's extracted database with ``--only
clocks,ir,slack,electrical`` (a copy of the top's configuration whose database entry
names that file; no sign-off verdict, 2,131 s for ir at four cores). These are the
first sign-off figures of the resized grid and of the leaf and port balancing::

    PASS  ir           2 of 2 items passed, 2131 s
            drop/VDD: 1.0817 % (at most 1.6), 7.57 mV at u_tile_n2 (438.549, 281.81)
            drop/VSS: 1.0436 % (at most 1.6), 7.3 mV at u_tile_s3 (613.557, 71.21)
    FAIL  clocks       14 of 16 items passed, 1460 s
            port_skew/func/SS/clk: 0.052659 ns (at most 0.0625), g_bank[3].u_bank_port.req_result[9]_reg/CLK at 0.7669, mean 0.7142; 0 of 296 port registers over
            fail slew/func/TT: 60.015 ps (at most 60), u_apb.u_ready_sync.first_stage_reg/CLK; 1 of 10151 pins over
    FAIL  slack        32 of 33 items passed, 968 s
            fail setup/func/SS: -0.028513 ns (at least 0), slot1_entry[3]_reg/QN to g_bank[6].u_bank_port.req_key[20]_reg/D; 5 of 22094 endpoints miss, by 0.08299 ns in all
    FAIL  electrical   9 of 13 items passed, 968 s
            fail slew/func/SS: 6 pins over; worst output16954/A 0.3459 ns (at most 0.32), _56282_/B 0.3439 ns (at most 0.32)

IR drop, port skew and hold are met. The drop agrees with the grid-alone estimate of
top-grid-1 (1.12% and 1.05%). Setup and the slew pins are as the flow's extraction
gave them. The one clock pin over the limit is on the pclk leaf
clkbuf_1_0_0_pclk_regs, a BUFx12 in the channel between u_tile_s1 and u_tile_s2 at
(348.2, 115.3) um, which drives ten APB registers 41 to 49 um away, just inside the
far-leaf reach of 50 um. The reach is 40 um from top-route-5 on.

Surviving mutants
-----------------

The bench gained two checks in repeat_key (commit 155ff87), which kill the top's
mutants 100 and 105, and one in rmw_pass_through (commit b46fa88), which kills the
tile's mutants 90, 97 and 102 (``signoff run --only lock,design,bench,coverage,mutants``:
top 28 of 30 and control 19 of 20, tile 28 of 30 and control 20 of 20). These remain:

- Tile 13 and 20 accept a request during SRAM initialisation. No port can send one
  then, since the matcher grants no bank whose busy flag is high, and busy stays high
  through initialisation.
- Top 27 sets a grant-mask bit for the mover. It can matter only while a busy flag
  is high and the mover has a live request, and the mover withdraws its request once
  granted and asks again only after the response, after its own write's busy flag has
  fallen. A probe over all twelve runs saw no live mover request in 3,300 busy cycles.
- Top 99 keeps bank 15's launch open, so the bank reads bucket 0 in idle cycles. The
  merge takes a bank's response only for its own grants, so no port changes. The RTL's
  own assertion (no read and write at one SRAM edge) catches it, and the mutant check
  removes assertions.
- Top 13 resets the APB command register's operation to SEARCH instead of INSERT. It
  shows only in a reset race that the RTL itself gets wrong: two presetn pulses during
  one long command, with a second command written between them, make the core execute
  the registers' reset values. An experiment outside the bench showed a SEARCH of the
  all-zero key returning FOUND afterwards at clk periods of 1.19 to 1.30 ns. A bench
  check for it would fail on the present RTL, so it is not in the bench. The fix
  belongs in the RTL (the core taking only a request that it saw rise while idle).
