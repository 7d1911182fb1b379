Tile placement, first run
=========================

``make flow-tile`` took the tile from synthesis to detailed placement in about two
minutes: synthesis 19 s, floorplan 5 s, power grid 22 s, scan swap 5 s, global
placement 31 s and detailed placement 28 s, below 1 GB of memory.

.. image:: lkup_tile_place.png
   :width: 600

The eight SRAMs stand in six columns along the far edge, and the logic gathers in
the three 21 um channels between the columns, beside the SRAM pins, and along the
pin edge. Utilisation was 52.1% at global placement against the 52% start.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells, placed
     - 13,326 (6,783 RVT, 6,543 LVT, no SLVT)
   * - taps and end caps
     - 2,650
   * - flops, all swapped to SDFH
     - 3,179
   * - setup WNS, TNS at SS
     - +178.3 ps, 0
   * - hold at SS
     - +12.3 ps
   * - slew, capacitance, fanout
     - no violation

Worst paths from ``detail_place.paths``::

    slack  levels  wire_um  startpoint                              endpoint
    178.3       2     14.9  u_bank0.busy_reg/QN                     busy[0]
    386.5      11           u_bank1.new_key_codeword[13]_reg/QN     bank1_rsp_result[0]_reg/D
    401.6       9           u_bank0.u_key1.u_ram/rd_out[91]         u_bank0.word_key_fixed[194]_reg/D

The busy outputs bind because their budget leaves the tile 350 ps of the period.
The SRAM-to-correction path has 400 ps in hand, which rests on the typical-only
SRAM view and is an estimate.

The placed count is 13,326 against the estimate of 20,000 a tile, so the planned
size of a tile is corrected to about 13,500 before the clock tree. Not yet done:
clock tree, routing, chain stitching and a sign-off run. Logic in the SRAM
channels may crowd the SRAM pins at global routing, which the next run will show.
