tile-route-6: scan_en timed in shift mode
==========================================

Before this run both modes of the tile held scan_en constant (0 in func, 1 in
shift) and the repair stages put a false path on it, so no path from scan_en to a
scan flop's SE pin or a clock gate's test enable was timed anywhere. The shift
constraints now leave it free against its 5 ns budget, the repair stages time its
paths to the clk flops over one shift period (``free_scan_enable`` in
flow/read_constraints.tcl), and the timing views are written with it free (commit
84d50d3). The tile's RTL did not change.

The tile was built at eight threads from an empty folder (``make flow-tile``),
then from detailed placement again because a comment of flow/detail_place.tcl had
changed after that stage ran; the stages compare their scripts by content.
``make flow-tile-scan handoff-tile flow-tile-check flow-tile-check-routed`` followed,
and ``signoff run signoff/lkup_tile.toml -j 3 --record`` on commit 65163a9.

What changed in the layout
--------------------------

The clock-tree stage's hold repair now sees the scan enable's paths::

   [INFO RSZ-0046] Found 2063 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -72.097 | -46259.219 | u_bank1.u_key1.u_ram/wd_in[0]
   [INFO RSZ-0032] Inserted 2583 hold buffers.

The worst endpoints are the SRAM inputs, as before; earlier records do not give
this count, so the share that scan_en adds is not known. A probe on the final
database (FF, extracted parasitics, the flow's scan-enable setting) shows the root
of the scan_en tree as a hold cell and a buffer (hold2687, HB4xp67, then hold1914),
and a daisy chain of up to 18 slew buffers from repair_design behind them, about
760 ps from the port to the farthest SE pin at SS. The tile's SS view now gives
scan_en a hold time of 119.7 ps and a setup time of 1,002.6 ps at its pin, where
the views had no arc for it before.

The routed floorplan check first failed on every scan flop ("SDFHx1_ASAP7_75t_L off
scan_en: 3179"), because it followed the scan enable only through BUF cells and
the root is now an HB cell. The check follows hold delay cells too since commit
65163a9, and passes.

Sign-off
--------

::

    SIGNOFF PASS lkup_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-5
     - tile-route-6
   * - setup slack, func SS
     - +82.0 ps
     - +81.7 ps
   * - hold slack, FF
     - +10.0 ps
     - +9.9 ps
   * - setup slack, shift SS
     - not recorded
     - +3,571.7 ps, from scan_en to an SE pin
   * - timed endpoints
     - 14,812
     - 18,001
   * - exceptions
     - 2
     - 1
   * - cell area
     - 2,697.1 um2
     - 2,697.4 um2
   * - wire length
     - 144,337 um
     - 144,361 um
   * - clock slew at TT
     - 49.4 ps
     - 48.4 ps
   * - IR drop (estimate)
     - 0.21%
     - 0.21%
   * - power (estimate)
     - 32.4 mW
     - 32.4 mW

The 3,189 endpoints added are the SE pins of the 3,179 scan flops and the test
enables of the clock gates. The scan shift passes through the four chains, and
``make handoff-check`` with the tile alone passes: both hand-off SDCs name
u_bank1.word_key_fixed[70]_reg/CLK, as the sign-off run's do.
