Tile rebuilt with the clock tree and repair fixes
=================================================

The tile was rebuilt from the clock tree (``make flow-tile FLOW_THREADS=8``) with
the edits that tile-route-1 had not run: the scan enable left free for repair at
global routing, the HB delay cells allowed, and a new step in the clock tree stage
for registers that the builder leaves far from their leaf buffer.

In tile-route-1 the two busy flops, the only free-running registers at the pin
edge, shared an 87 um leaf wire with flops near the bank controls, and sign-off
read 129.9 ps of clock slew at their pins against the limit of 60. The clock tree
stage now gives any register more than 60 um from its leaf buffer a copy of that
buffer, fed from the same net and placed halfway from that net's driver, so the
register keeps its depth and the wire is split in two::

    cts: u_bank0.busy_reg on its own BUFx12_ASAP7_75t_L, 86.456 um from clkbuf_1_0__f_clk_regs
    cts: u_bank1.busy_reg on its own BUFx12_ASAP7_75t_L, 84.241 um from clkbuf_1_1__f_clk_regs

.. image:: lkup_tile_route.png
   :width: 600

The picture is the tile's latest routed layout (now tile-route-6, the same floorplan).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup WNS FF (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - time
   * - clock tree
     - +75.6
     - +200.2
     - +34.5 / -6.3
     -
     -
     -
   * - global route
     - +65.9
     - +199.4
     - +36.9 / +14.1
     - 0 (14.6% used)
     -
     - 102 s
   * - detailed route
     -
     -
     -
     -
     - 0 at the end
     - 826 s, 11.7 GB
   * - final, extracted
     - +99.3
     - +216.4
     - +32.3 / +10.6
     -
     -
     -

The FF hold miss after the clock tree (-6.3 ps, 196 ps in all) is repaired at
global routing. The final stage reports no slew, capacitance or fanout violation.
The scan shift simulation (make flow-tile-scan) passed on all four chains of the
routed netlist (795, 795, 794 and 795 flops, 96 bits each, no error).

A sign-off run limited to the clock and electrical checks
(``signoff run signoff/lkup_tile.toml --only clocks,electrical``, build/signoff/
lkup_tile_clocks) passed every item of both on this layout, so the two pending rows
for slew were removed::

    clocks      slew/func/TT 32.149 ps (at most 60), bank1_rsp_key[43]_reg/CLK; 0 of 3179 pins over
    electrical  slew/func/FF 0 pins over; worst _12578_/A 0.3093 ns (at most 0.32)

The FF slew margin is 11 ps on one pin. No whole sign-off run and no recorded run has
been made on this layout yet, so the rows for the tile's own mutant draw and for
the record stand.
