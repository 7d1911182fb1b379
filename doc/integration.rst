Integration notes
=================

lkup_top is delivered as a hard block of 702.162 x 353.160 um in ASAP7, placed four
times on the line-card chip, once for each ingress pipeline. It holds eight copies of
the hardened bank tile lkup_tile, with the 64 SRAM macros (fakeram_256x128 and
fakeram_256x64) inside them, and the control logic in a spine between the two rows of
tiles. The block comes in two revisions. The base revision fits the chip's current
floorplan. The ECO revision fits the next one, in which the action-table neighbour
sits north of the block. It differs from the base revision only in the result pins,
in a few of the top's cells near them and in the key input and result output budgets.
The function and the ports are specified in the specification and in the interface
document.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 20 26 20 18 16

   * - layout
     - built in
     - sign-off configuration
     - run
     - state
   * - lkup_tile
     - build/flow/lkup_tile
     - signoff/lkup_tile.toml
     - tile-route-6, commit 65163a9
     - SIGNOFF PASS, recorded
   * - lkup_top, base revision
     - build/flow/lkup_top
     - signoff/lkup_top.toml
     - top-route-10, layout at ad4f81c, sign-off at 517c247
     - SIGNOFF PASS, recorded
   * - lkup_top, ECO revision
     - build/flow/lkup_top_eco, from the base revision's routed database
     - signoff/lkup_top_eco.toml
     - top-eco-3, sign-off at 8013b8f
     - SIGNOFF PASS, recorded

The tile and both revisions of the top pass sign-off (SIGNOFF PASS), and their
figures are recorded in runs/signoff.csv. The ECO revision is signed off with the
tile's recorded run. The two top layouts are of the RTL before commit 5b88c0c, whose
mover takes the next bank above the start threshold in circular order, so both still
stall relocation while the table is written: with an INSERT or DELETE more often than
a bank scan takes, their mover keeps to the lowest bank above the start threshold. The
top's layout at the current RTL and its ECO revision are built, and neither has a
sign-off verdict yet. The figures below come from the sign-off runs named here.

.. list-table:: Measured results
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - figure
     - limit
     - lkup_tile, tile-route-6
     - lkup_top base, top-route-10
     - lkup_top ECO, top-eco-3
   * - setup slack, func, SS
     - 0
     - +81.7 ps
     - +3.7 ps
     - +3.8 ps
   * - hold slack, FF
     - 0
     - +9.9 ps
     - +6.8 ps
     - +6.8 ps
   * - port register skew, clk, SS
     - 62.5 ps
     - 35.2 ps
     - 44.0 ps
     - 43.4 ps
   * - clock pin slew, TT
     - 60 ps
     - 48.4 ps
     - 50.9 ps
     - 50.9 ps
   * - static IR drop (estimate)
     - 0.4% tile, 1.6% top
     - 0.21%
     - 1.08% VDD, 1.04% VSS
     - 1.08% VDD, 1.04% VSS
   * - power at 800 MHz (estimate)
     -
     - 32.4 mW
     - 263.7 mW with the eight tiles
     - 263.7 mW with the eight tiles
   * - cells
     -
     - 16,757
     - 49,315 at the top level, fill and taps aside
     - 49,315
   * - DRC, LVS
     - clean
     - 0 markers judged, LVS traced clean
     - 0 markers judged on 512 of 2,556 windows, LVS traced clean
     - 0 markers judged on 512 of 2,556 windows, LVS traced clean

Figures that rest on the fakeram SRAM models are estimates. The models are abstract
and have a typical timing view only, so power, IR drop and every slack through an
SRAM are estimates.

Outline
-------

Coordinates in these notes are in the block's own frame, in um, with the origin at
the lower left corner of the outline and the block in R0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - instances
     - orientation
     - lower left corners
   * - u_tile_s0, u_tile_s1, u_tile_s2, u_tile_s3
     - R0
     - x = 6.048, 181.056, 356.064, 531.072, y = 6.210
   * - u_tile_n0, u_tile_n1, u_tile_n2, u_tile_n3
     - MX
     - x = 6.048, 181.056, 356.064, 531.072, y = 216.810

Each tile is 165 x 130 um. The channels between tiles are 10.008 um wide, the spine
between the rows is 80.600 um high (y = 136.210 to 216.810), and a margin of about
6 um runs round the outline. The north row is mirrored so that every tile's pin edge
faces the spine.

Pins of the top
---------------

.. list-table:: Base revision, 325 signal pins
   :header-rows: 1
   :widths: 34 8 10 8 20 20

   * - pins, in pin order
     - count
     - edge
     - layer
     - span
     - pitch
   * - key0_valid, key0_data, key1_valid, key1_data, key0_ready, key1_ready
     - 132
     - west
     - M4
     - y = 163.980 to 189.132
     - 0.192 um, south to north
   * - res0_valid, res0_data, res1_valid, res1_data, res0_ready, res1_ready
     - 74
     - east
     - M4
     - y = 169.548 to 183.564
     - 0.192 um, south to north
   * - paddr, penable, prdata, pready, presetn, psel, pslverr, pclk, clk, pwdata,
       pwrite, rst_n, scan_en, scan_in, scan_out, test_mode
     - 119
     - south
     - M5
     - x = 345.420 to 356.748
     - 0.096 um, west to east

.. list-table:: ECO revision, changed pins
   :header-rows: 1
   :widths: 34 8 10 8 20 20

   * - pins, in pin order
     - count
     - edge
     - layer
     - span
     - pitch
   * - res0_valid, res0_data, res1_valid, res1_data, res0_ready, res1_ready
     - 74
     - north
     - M7
     - x = 637.968 to 694.032
     - 0.768 um, west to east

Bus bits are in ascending order within each bus. Every pin is 0.192 um deep from the
outline. The key and result pins stand at the middle of the spine, and the south pins
at the mouth of the channel between u_tile_s1 and u_tile_s2, with pclk at
x = 350.124 and clk at x = 350.220. In the ECO revision the key and south pins are
unchanged. The result pins move to the east half of the north edge, within the span
of u_tile_n2 and u_tile_n3. They stand above u_tile_n3 and end 2 um short of its east
edge, nearest the result port registers, 12 M7 tracks apart on tracks that belong to
the top (see Layers and M7 tracks). paddr[1:0] are not read, because the registers are
word aligned.

The key port registers stand within 20 um of the west pins and the result port
registers within 20 um of the east pins. In the ECO revision the result port buffers
move to the north edge of the spine below the new pins, and the result nets run north
on M7 over u_tile_n3, about 140 um.

Pins of the tile
----------------

lkup_tile is 165 x 130 um. Its 397 signal pins are on M5 at its north edge in its own
frame, 0.024 um wide and 0.192 um deep. In the top the north edge of every tile faces
the spine. The tile's supply pins are given under Power.

.. list-table::
   :header-rows: 1
   :widths: 44 8 24 24

   * - pins, in pin order
     - count
     - x in the tile
     - order
   * - scan_in[0], scan_out[0], scan_in[1], scan_out[1], rst_n, clk, scan_en,
       scan_in[2], scan_out[2], scan_in[3], scan_out[3]
     - 11
     - 81.516 to 83.436, clk at 82.476
     - west to east, 0.192 um apart
   * - bank0_req (valid, op, slot, bucket, inject, key, result), bank0_rsp (hit,
       slot, valid, bad, ce, ue, key, result), busy[0]
     - 193
     - 80.364 to 6.636
     - outward from the centre, 0.384 um apart
   * - bank1_req and bank1_rsp in the same order, busy[1]
     - 193
     - 84.588 to 158.316
     - outward from the centre, 0.384 um apart

Layers and M7 tracks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 32 30

   * - layer
     - tile
     - top
     - chip, over the block
   * - M1 to M6
     - signals and power
     - signals and power
     - nothing
   * - M7 (vertical)
     - nothing
     - signals and via stack landings on two tracks in three
     - one track in three, for its own feedthroughs
   * - M8 (horizontal)
     - nothing
     - power straps
     - nothing
   * - M9 (vertical)
     - nothing
     - power straps, which are the supply pins
     - its supply connections from the bumps

The chip owns every third track of the platform's M7 grid (0.064 um pitch, first
track at x = 0.016) over the whole outline, that is the 3,657 tracks at
x = 0.016 + 0.192 k for k from 0 to 3,656. They run the full height of the block, and
the block puts no wire, via or power shape on them. The block's floorplan stage
blocks them for its own router, and the project's floorplan check
(``make flow-top-check-routed``) finds every shape of the block on one. On the routed
database of top-route-10 it found none, and ``make flow-top-eco-check`` found none on
top-eco-3's.

The block's own M7 lies on the other two tracks of every three. The M6 to M8 via
stacks of the power grid stand on the tracks at x = 0.080 + 1.92 k, wherever an M8
strap lies over an M6 strap of its net. M7 carries no power straps, because a strap of
M7's next legal width (0.16 um) with its spacing would cover a chip track.

In the base revision no top signal uses M7 over the north row (y = 216.810 to
346.810), where M7 is blocked everywhere except round the via stacks. The ECO
revision opens that blockage on the 74 tracks of the result pins alone, and the
result nets use M7 over u_tile_n3 on those tracks. The chip's tracks stay free of the
block's shapes in both revisions.

The top's hand-off LEF obstructs every occupied layer over the whole outline except
the chip's M7 tracks: its M7 obstruction is cut into 3,657 full-height strips between
them (0.064 to 0.160 um, 0.256 to 0.352 um and so on), each keeping half a wire width
and a spacing clear of the chip track beside it, so the chip's router sees its tracks
open over the block.

Power
-----

The block has one supply and one ground, VDD and VSS.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - layer
     - shape
   * - lkup_top
     - M9
     - vertical straps 3.0 um wide over the core height, 10 um apart on each rail,
       VDD centred at x = 8.048 + 10 k and VSS 5 um east of each VDD strap
   * - lkup_tile
     - M6
     - horizontal straps 0.288 um wide across the tile, 5.4 um apart on each rail,
       VDD centred at y = 5.6 + 5.4 k (one at mid-height, y = 65.0) and VSS halfway
       between, so that each net maps onto itself when the tile is mirrored

.. list-table:: Grid inside the block
   :header-rows: 1
   :widths: 20 40 40

   * - element
     - size
     - where
   * - M1 and M2 rails
     - 0.018 um, on the 0.54 um cell rows
     - every row of the tile and the top
   * - M5 straps
     - 0.12 um, 2.7 um pitch
     - tile and top, denser over the SRAMs down to their M4 pins
   * - M6 straps
     - 0.288 um, 5.4 um pitch a rail
     - the tiles' supply pins, and the top's spine and channels on the same lattice
   * - M6 to M8 via stacks
     - three V6 and three V7 cuts, 78 nm apart in a column, every 1.92 um
     - on the top's own M7 tracks, wherever an M8 strap lies over an M6 strap of its
       net
   * - M8 straps
     - 1.6 um, 5.4 um pitch a rail, 1.1 um apart
     - one over every M6 strap of its net, tile or top, over the whole core
   * - M8 to M9 vias
     - cuts 114 nm apart
     - at every crossing of an M8 and an M9 strap of one net
   * - M9 straps
     - 3.0 um, 10 um pitch a rail
     - over the whole core

The grid is built by flow/tile/pdn.tcl and flow/top/pdn.tcl with the sizes set in
flow/tile/config.tcl and flow/top/config.tcl. The sizes are derived in the
specification, section Layers and power.

The chip brings power to the M9 straps from bumps 50 um apart on each rail, with
16 um pads, and adds no metal of its own on M8 or M9 over the block. The VDD bumps
stand at x = 12.5 + 50 i, y = 12.5 + 50 j and the VSS bumps at x = 37.5 + 50 i,
y = 37.5 + 50 j, for i from 0 to 13 and j from 0 to 6, which is 98 bumps a rail. Two
M9 straps of the bump's net lie under each pad, and the chip must connect the pad to
both. The IR figures assume feed points on M9 under each pad, on both straps at the
height of the pad's centre and 5.33 um above and below it, which makes 588 points a
rail. flow/top/pdn.tcl writes these points, and signoff/lkup_top_power.toml holds them
for sign-off. The positions move with the block's orientation on the chip. Bumps
placed elsewhere, or fewer of them, need their own IR analysis of the block.

The static IR-drop limit of 2% a rail is shared between the levels, because their
drops add. The tile keeps 0.4% and the top 1.6%, from the feed points to the tile
pins. The chip's own drop ahead of the bumps is outside these figures.

.. list-table:: Power and IR drop (estimates, abstract SRAM models)
   :header-rows: 1
   :widths: 40 14 30 16

   * - figure
     - limit
     - measured
     - run
   * - tile static IR drop
     - 0.4%
     - 0.21%
     - tile-route-6
   * - top static IR drop, grid before the resize
     - 1.6%
     - 3.03% VDD, 2.82% VSS
     - top-route-3
   * - top static IR drop, resized grid, routed, tiles at their recorded power
     - 1.6%
     - 1.08% VDD (7.57 mV, at u_tile_n2), 1.04% VSS (7.31 mV, at u_tile_s3)
     - top-route-10
   * - top grid alone, resized, with the tiles' recorded power and the top's own
       cells left out
     - 1.6%
     - 1.12% VDD, 1.05% VSS
     - top-grid-1
   * - tile power at 800 MHz
     -
     - 32.4 mW
     - tile-route-6
   * - block power at 800 MHz, eight tiles included
     -
     - 263.7 mW, about 0.38 A a rail at 0.7 V
     - top-route-10

Almost all of a tile's power is the fakeram macros' Liberty power, 31.9 of
32.4 mW.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - clock
     - pin
     - func mode
     - shift mode
     - domain
   * - clk
     - south, M5, x = 350.220
     - 1.25 ns (800 MHz)
     - 10 ns
     - keys, results, table and the tiles, with free-running SRAM clocks
   * - pclk
     - south, M5, x = 350.124
     - 10 ns (100 MHz)
     - 10 ns
     - APB, asynchronous to clk, with no phase relation assumed

The block is timed with 38 ps setup and 8 ps hold uncertainty on both clocks, and with
5% early and late derates. The SRAMs are derated by 10% instead, because they have a
typical view only. clk and pclk meet only inside lkup_apb, through two-flop
synchronisers and a held-data handshake, so the chip needs no relation between them.
The block bounds each crossing to one clk period and checks no hold across it. Where
pclk is divided from a faster chip clock, the chip's constraints define it at the
block's pin as that divided clock, or its phase, and the APB budgets refer to it
there.

Both clock trees are inside the block. The port budgets are referred to the mean
arrival of the port's clock at the block's registers, not to the clock pin, so the
chip's timing must include the block's insertion delay, which the Liberty views carry.
In sign-off of top-route-10 the mean clk arrival at the top's registers is 633.8 ps at
SS, 478.0 ps at TT and 390.2 ps at FF after the clk pin, and the mean pclk arrival
268.8, 201.0 and 163.8 ps. Inside the top, each tile's clock pin is balanced
early by the tile's own insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - mode
     - scan_en
     - test_mode
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift at 100 MHz on both clocks, with rst_n and presetn held at 1

Power-up and reset
------------------

The chip brings the block up in this order:

1. Supplies come up with rst_n and presetn both low, scan_en and test_mode at 0.
2. clk and pclk start and run for the whole reset pulse.
3. presetn stays low for at least 4 pclk cycles and rst_n for at least 8 clk cycles.
   rst_n must not rise earlier than two pclk cycles after presetn fell.
4. After rst_n rises, every tile writes all words of its SRAMs. key0_ready and
   key1_ready rise 256 to 300 clk cycles after rst_n rises, and no key is taken
   before.
5. APB register accesses work as soon as presetn has risen. A transfer whose setup
   cycle is one of the first three pclk cycles after presetn rises can have up to
   three wait states while the internal reset is released. A command ends with
   pslverr until STATUS[0] reads 1.

The APB side needs the two pclk edges of step 3 to clear its request register, and the
core would otherwise see an unknown request as it leaves reset. pslverr is undefined
during the first two pclk edges of an APB reset, while pready is held low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - reset
     - domain
     - minimum width
     - notes
   * - rst_n
     - clk
     - 8 clk cycles
     - active low, asserted asynchronously, released inside through a two-flop
       synchroniser on clk
   * - presetn
     - pclk
     - 4 pclk cycles
     - active low, asserted asynchronously, released inside through a two-flop
       synchroniser on pclk

Either reset may be asserted alone later on. key0_ready, key1_ready, res0_valid,
res1_valid and pready are gated by the asynchronously asserted reset of their domain,
so they also fall on the reset pin without a clock edge. With test_mode = 1 the
internal resets follow the pins directly, so the tester holds both high while the
chains shift. What each domain does during a reset of the other alone is specified
in the interface document, section Resets.

I/O budgets
-----------

The external delays below are the block's constraints in func mode, referred to the
mean clock arrival at the block's registers. The chip must meet them at the block's
pins at SS (0.63 V, 100 C, 5% derates) and meet hold at FF as well. Every input,
clock pins included, is taken as driven by a BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF. Every minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 13 13 14

   * - ports
     - clock
     - delay
     - base
     - ECO revision
     - left inside, base and ECO
   * - key0_valid, key0_data, key1_valid, key1_data
     - clk
     - input
     - 500 ps
     - 688 ps
     - 712 and 524 ps
   * - key0_ready, key1_ready
     - clk
     - output
     - 563 ps
     - 563 ps
     - 649 ps
   * - res0_valid, res0_data, res1_valid, res1_data
     - clk
     - output
     - 500 ps
     - 625 ps
     - 712 and 587 ps
   * - res0_ready, res1_ready
     - clk
     - input
     - 563 ps
     - 563 ps
     - 649 ps
   * - paddr, psel, penable, pwrite, pwdata
     - pclk
     - input
     - 5 ns
     - 5 ns
     - 4.96 ns
   * - prdata, pready, pslverr
     - pclk
     - output
     - 5 ns
     - 5 ns
     - 4.96 ns
   * - scan_in, scan_out, idle in func mode
     - clk, pclk
     - input, output
     - 500 ps
     - 500 ps
     -
   * - every port in shift mode
     - clk, pclk
     - input, output
     - 5 ns
     - 5 ns
     -

Chain 15 and its scan ports are timed on pclk, and every other scan port on clk.
scan_en and test_mode are held at 0 in func mode, so no path from them is timed
there. In shift mode test_mode is held at 1, and scan_en is timed against its 5 ns
budget on both clocks, to the SE pin of every scan flop and the test enable of every
clock gate.
rst_n and presetn are asynchronous inputs, and the block bounds their paths to the
reset synchronisers to 1.25 ns with no hold check. The key ready and result valid
outputs and pready are registers gated by the reset, as stated above. prdata, pready
and pslverr come from pclk flops, so no path runs from an APB input to an APB output.
res0_ready and res1_ready drive only the enables and input selects of the result port
registers and the two skid registers behind them. In sign-off of top-route-10 every port path
meets its base budget, and in sign-off of top-eco-3 every port path meets the ECO
revision's budgets.

.. list-table:: Tile budgets, inside the top
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - delay
     - func mode
     - shift mode
   * - bank0_req, bank1_req, rst_n, scan_in
     - input
     - 400 ps
     - 5 ns
   * - scan_en
     - input
     - held at 0
     - 5 ns
   * - bank0_rsp, bank1_rsp, scan_out
     - output
     - 400 ps
     - 5 ns
   * - busy[1:0]
     - output
     - 900 ps
     - 5 ns

Every tile port except the busy flags is registered on both sides of the boundary.
The busy flags leave a flop at the tile pin and enter the matcher with no register, so
the top keeps about 0.8 ns for the spine wire and the grant.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - use
   * - scan_in[15:0], scan_out[15:0]
     - 16 chains, 0 to 14 on clk and 15 on pclk
   * - scan_en
     - shift enable, also the test enable of every clock gate
   * - test_mode
     - passes rst_n and presetn straight to the internal resets

Each tile contributes four chains, which the top links with its own flops into the 16
chains. Every chain stays in one clock domain. The reset synchronisers' flops are not
in the chains. The ECO revision adds no flop and keeps the base revision's chains.

ECO revision
------------

The ECO revision is built by the ECO stage in eco/, a script on the base revision's
final routed database, into build/flow/lkup_top_eco. It moves the result pins to the
north edge, moves the result port buffers below them, adds repeaters on the result
nets and takes hold cells off the ready paths where the new wires leave enough hold
margin. It routes again only the changed nets and the signal nets of the cells beside
them. The RTL, the latency, the throughput and the tiles are unchanged, and the top's
clock tree and registers are frozen. At most 3% of the top's cells are added, resized
or moved. The revision's functional
constraints are the base ones with the patch eco/lkup_top_func.sdc.patch applied,
which raises the key input delay to 688 ps and the result output delay to 625 ps. The
shift constraints are unchanged.

Sign-off configuration for each layout
--------------------------------------

Each layout is signed off with ``signoff run`` on its own configuration, and a top
configuration takes the tile as a macro with its views and the report of its own
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layout
     - configuration
     - content
   * - build/flow/lkup_tile/final.gds
     - signoff/lkup_tile.toml
     - the locked tile limits, the func and shift constraints, the tile budgets
       above with a BUFx4_ASAP7_75t_R driver and 5 fF loads, and the fakeram
       behaviour model of the testbench
   * - build/flow/lkup_top/final.gds
     - signoff/lkup_top.toml
     - the locked top limits with the I/O budgets of the base revision, the feed
       points of signoff/lkup_top_power.toml checked against those that the build
       wrote, the clock crossings with their reasons, and paddr[1:0] allowed as
       unread inputs
   * - build/flow/lkup_top_eco/final.gds
     - signoff/lkup_top_eco.toml
     - the same locked limits and feed points, the patched func constraints of the
       ECO build, its own port entries in func mode (key inputs 0.688 ns, result
       outputs 0.625 ns), a [frozen] table that starts at the base revision's
       routed database and keeps the ports, the logic, the clock tree and the
       outline, and the goal eco_changed_cells_pct of at most 3%

Both top configurations carry the goals of the locked limits, which are at least 1.8
keys a cycle on the bench workload, an idle latency of at most 13 cycles and a die
area of at most 248,000 um2.

Known limits
------------

Open sign-off items stand in signoff/pending with their best figures. The base
revision has none: its sign-off run on top-route-10 passed every check. The ECO
revision has none either: its sign-off run on top-eco-3 passed every check (setup
+3.8 ps at SS with the key inputs at 688 ps and the result outputs at 625 ps, hold
+6.8 ps at FF, IR 1.08% on VDD). Both layouts are of the RTL before commit 5b88c0c,
and the top at the current RTL has no sign-off yet.

Weaknesses found by the project's own runs and probes, none of which a sign-off check
fails:

* Two buffers in the top's netlist drive no load (place14140 and place15838), and
  paddr[1:0] reach no logic; flat timing lists them as drivers without load, in both
  revisions.
* The top's port budgets count from the register nearest the mean clock arrival of the
  top's own registers, as sign-off measures them with the tiles as macros. A flat
  timing run that averages over the tiles' registers as well moves that reference by
  30 ps at FF and 55 ps at SS, and then reads hold -3.0 ps on the key data inputs.

These limits hold for every revision:

* The SRAM macros are the abstract fakeram models. Their cells are empty in both
  layouts, and their timing and power are typical-only estimates. Production SRAMs
  must match the fakeram_256x128 and fakeram_256x64 abstracts and timing, or the tile
  must be closed again.
* The top's hand-off LEF obstructs every layer up to M9 over the whole outline, except
  the chip's M7 tracks (see Layers and M7 tracks).
* The parasitics are one extraction with the kit's single rule set, which every corner
  uses.
* The DRC check of the tile ran its deck on 45 of the die's 221 windows, and 20,468
  markers of rules that stock blocks also break were not judged (the tile's sign-off
  run in top-route-10). The top's ran on 512 of 2,556 windows. LVS traces metal and
  vias to the cells' pins, because the kit has no LVS deck.
* The ECO revision's share of changed cells (0.15%), its result pins and its chip
  tracks are measured by the project's own ECO check (scripts/check_eco_top.py) on
  top-eco-3; its port budgets, in sign-off. Flat timing over the revision's top and
  the tiles (``make flat-timing-eco``, on top-eco-3) passes in all four corner and mode
  sessions: setup +3.8 ps at SS, hold +4.9 ps at SS and +6.8 ps at FF (estimates, on
  the fakeram models).

Hand-off views
--------------

``make handoff`` runs ``make handoff-tile``, ``make handoff-top`` and ``make
handoff-top-eco``, which write the views of each routed level to build/handoff/lkup_tile,
build/handoff/lkup_top and build/handoff/lkup_top_eco. The
views are built from the repository and are not kept in it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - NAME.gds
     - layout of the routed level, in which the top holds the tiles' layouts and the
       SRAM cells are empty
   * - NAME.lef
     - abstract with the outline, the signal pins, the supply straps as pins and
       every occupied layer obstructed, in the top's views with the chip's M7 tracks
       left open
   * - NAME_ss.lib, NAME_tt.lib, NAME_ff.lib
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       each written in its own session from the routed database with its extracted
       parasitics and the func constraints without input drivers, with scan_en free
       so that its pin carries setup and hold arcs for shift mode
   * - NAME.v
     - netlist of the routed level without fill and taps, in which the top
       instantiates lkup_tile eight times
   * - NAME.spef
     - parasitics of the routed level, used at every corner
   * - NAME_func.sdc, NAME_shift.sdc
     - constraints of each mode with every port budget written out as a number
       against the register clock pin at the mean arrival of the routed tree at SS,
       chosen with the extracted parasitics read first, as in sign-off;
       ``make handoff-check`` confirms that it is the pin of the level's sign-off run

The ECO revision's files are named lkup_top_eco.gds and so on; the cell in
every view keeps the name lkup_top. Its timing views and its func constraints come from
the revision's patched func constraints (key inputs at 688 ps, result outputs at
625 ps); its shift constraints are the base revision's.

The kit has one extraction rule set, so each level has one SPEF, which serves at SS, TT
and FF alike; the corners differ in the Liberty of the cells only.
