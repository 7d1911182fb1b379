Integration notes
=================

lkup_top is delivered as a hard block of about 702 x 352 um on ASAP7, to be placed
four times on the line-card chip, once for each ingress pipeline. It contains eight
copies of the tile lkup_tile and 64 SRAM macros (fakeram_256x128 and
fakeram_256x64). The function and the ports are specified in the specification and
the interface document. These notes give what the chip needs to place, connect,
constrain and power the block.

Status of the build
-------------------

The RTL is frozen and its self-checking testbench passes on it. The tile has been
routed to GDS and passes sign-off in full (run tile-route-4). The top has been placed
on the routed tile's views and taken through global routing, and its detailed
routing has not yet converged (run top-route-2). Every figure below is a planned
value or a budget unless it names a run. Power and IR figures rest on the abstract
fakeram models and are estimates, and so are all SRAM timing figures, since the
macros have a typical view only. The run records are in runs/, and the final
figures will be recorded with the hand-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - func mode
     - shift mode
     - notes
   * - clk
     - 1.25 ns (800 MHz)
     - 10 ns
     - core, keys, results and table, with free-running SRAM clocks
   * - pclk
     - 10 ns (100 MHz)
     - 10 ns
     - APB, asynchronous to clk, with no phase relation assumed

The chip's clock uncertainty allowance inside the block is 38 ps for setup and 8 ps
for hold. The two clocks meet only inside lkup_apb, through two-flop synchronisers
and a held-data handshake, so the chip needs no relation between them. Where pclk is
divided from a faster chip clock, the chip's constraints define it at the block's
pin as that divided clock (or its phase), and the APB budgets refer to it there.

Modes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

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
     - scan shift at 100 MHz on both clocks

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - reset
     - domain
     - minimum width
     - notes
   * - rst_n
     - clk
     - 8 clk cycles
     - active low, asserted asynchronously, released inside through a two-flop
       synchroniser on clk, with clk running during the pulse
   * - presetn
     - pclk
     - 4 pclk cycles
     - active low, asserted asynchronously, released inside through a two-flop
       synchroniser on pclk, with pclk running during the pulse

Either reset may be asserted alone. After rst_n the block initialises its SRAMs and
raises key0_ready and key1_ready 256 to 300 clk cycles after rst_n rises, and APB
commands end with pslverr until then. After presetn the APB registers are usable
at once, with up to three wait states on the first transfer. With test_mode = 1 the
internal resets follow the pins directly. The behaviour of each reset alone is
specified in the interface document, section Resets.

At power-up both resets must be asserted, and rst_n must be released no earlier than
two pclk cycles after presetn was asserted. The APB side needs those two edges to
clear its request register, and the core would otherwise see an unknown request as
it leaves reset. pslverr is undefined during the first two pclk edges of an APB reset,
while pready is held low.

Timing budgets
--------------

The external delays below are the SDC values of the block, referred to the mean
clock arrival at the block's registers. The chip must meet them at the block's pins
in the func mode, at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold met at
the fast corner too. Each input is driven by a BUFx4_ASAP7_75t_R and each output
drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - direction
     - base
     - ECO revision
   * - key0_data, key1_data, key0_valid, key1_valid
     - clk
     - input delay
     - 500 ps
     - 688 ps
   * - key0_ready, key1_ready
     - clk
     - output delay
     - 563 ps
     - 563 ps
   * - res0_data, res1_data, res0_valid, res1_valid
     - clk
     - output delay
     - 500 ps
     - 625 ps
   * - res0_ready, res1_ready
     - clk
     - input delay
     - 563 ps
     - 563 ps
   * - paddr, psel, penable, pwrite, pwdata
     - pclk
     - input delay
     - 5 ns
     - 5 ns
   * - prdata, pready, pslverr
     - pclk
     - output delay
     - 5 ns
     - 5 ns
   * - scan_in, scan_en, scan_out (shift mode)
     - clk, pclk
     - input and output delay
     - 5 ns
     - 5 ns

The minimum external delays are 0. rst_n and presetn are asynchronous inputs. The key
ready outputs and the result valid outputs are registers ANDed with the block's
asynchronously asserted reset, so they also change on the reset pin without a clock,
and so does pready. prdata, pready and pslverr come from pclk flops, so no path runs
from an APB input to an APB output. res0_ready and res1_ready drive only the enables
and input selects of the result port registers and the two skid registers behind
them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - pins
     - base revision
     - ECO revision
     - count
   * - key0_*, key1_* (valid, data, ready)
     - west edge, at the spine
     - west edge, at the spine
     - 132
   * - res0_*, res1_* (valid, data, ready)
     - east edge, at the spine
     - north edge, east half
     - 74
   * - clk, rst_n, pclk, presetn, APB, scan_en, test_mode, scan_in, scan_out
     - south edge, at the middle channel of the south row
     - unchanged
     - 119

The spine is the horizontal band about 80 um high in the middle of the block, between
the two rows of tiles. The south pins sit at the mouth of the 10 um channel between
the second and third tiles of the south row.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use
   * - M1 to M6
     - tiles (signal and power)
   * - M1 to M7
     - top signal routing, with one M7 track in three left to the chip
   * - M8 (horizontal), M9 (vertical)
     - power only

One M7 track in three across the whole outline belongs to the chip top for
feedthroughs it can route nowhere else, and the block draws nothing on those tracks.
The block puts no power on M7. In the base revision no block signal uses M7 over the
north row of tiles. The LEF view is to show the block's own M7 use as obstruction and
leave the chip's M7 tracks open.

Power
-----

The block has one supply and one ground (VDD and VSS). Power enters from bumps at a
50 um pitch on each rail, about 14 x 7 bump sites a rail over the block, and lands on
the block's M9 straps. The static IR-drop limit of 2% a rail is shared between the
levels: 1.6% from the M9 points under the bumps to the tile pins, and 0.4% inside the
tiles. The chip's own drop ahead of the bumps is outside these figures.

.. list-table:: Power estimates, 800 MHz
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - figure
     - basis
   * - SRAMs of a tile
     - 32 mW
     - 4 x 5 mW + 4 x 3 mW, abstract models
   * - tile
     - about 39 mW
     - about 1.8 W/mm2 over 21,450 um2
   * - eight tiles
     - about 0.31 W
     - estimate
   * - top IR drop, first estimate
     - about 1.45%
     - against 1.6%

The top's logic and clock power, and the block's total, come from the power check
of sign-off with the bench workload's activity. That check has run on the tile only
(run tile-route-1: 32.4 mW at TT, an estimate on the abstract SRAM models, and a
static drop of 0.21% against the tile's 0.4%).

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
in the chains. Shift runs at 100 MHz on both clocks.

ECO revision
------------

The ECO revision serves the chip's next floorplan, in which the action-table
neighbour moves to the block's north. It changes only the top's routing and a few of
its cells:

* The result lanes (res0_*, res1_*) move to the east half of the north edge.
* The key input delay rises from 500 to 688 ps.
* The result output delay rises from 500 to 625 ps.

The RTL, the latency, the throughput and the tiles are unchanged, and the top's clock
tree and flops are frozen. Up to 3% of the top's cells are added, resized or moved.
Both revisions are delivered, each with its own sign-off configuration.

Views
-----

For each revision the Makefile builds these views of the block, and of the tile that
it contains:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - full layout of the tile and of the top
   * - LEF
     - abstract with pins, obstructions and the free M7 tracks
   * - Liberty
     - timing models at the slow, typical and fast corners, written one corner a
       session
   * - netlist
     - Verilog of the routed design
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the func and shift modes, with the port budgets and clock
       arrivals written out as numbers

``make handoff`` writes them to build/handoff/lkup_tile and build/handoff/lkup_top
from the routed databases. The views are built from the repository and are not kept
in it.
