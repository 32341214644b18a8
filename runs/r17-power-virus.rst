r17: the power virus on the final grid
======================================

The virus is the bench run ``test=virus``: on all eight ports 28-byte IPv4
packets at +48 alternate with 48-byte IPv6 packets at -48, back to back, and
the data bytes, alike across the word, invert every cycle. Sign-off runs it
in both packet orders at both levels, on the RTL and on the final netlists,
and takes its activity for power and IR drop. All figures here come from the
whole sign-off runs of r16 (layouts of 7147346).

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Egress (Gb/s)
     - Longest latency (cycles)
   * - ``test=virus`` (IPv4 first)
     - 6,400
     - 8
   * - ``test=virus,order=ipv6_first``
     - 6,400
     - 9

Both orders carry a full egress word on every port in every cycle of the
window (50 to 705 ns).

Power
-----

.. list-table::
   :header-rows: 1

   * - mW, typical corner
     - tile
     - top's own cells
     - block
   * - Total
     - 76.1
     - 135.5
     - 744.0
   * - Clock
     - 8.7
     - 17.4
     - 87.0
   * - Sequential
     - 37.5
     - 65.8
     - 365.5
   * - Combinational
     - 29.9
     - 52.4
     - 291.5
   * - of which leakage
     - 0.09
     - 0.14
     - 0.86

The block's figure counts each tile at its own run's 76.1 mW (608.5 mW for
the eight), about 6.3 W/mm2 over the die.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - Rail
     - tile at 1x (limit 0.6%)
     - top at 1x (limit 1.8%)
     - sum at 1.25 times (limit 3%)
   * - VDD
     - 0.579% (4.05 mV, root clock buffer)
     - 1.642% (11.50 mV, u_tile7's pins)
     - 2.777%
   * - VSS
     - 0.611% (4.28 mV, north-edge input buffers), missed
     - 1.798% (12.58 mV, clock leaf buffer at the north-west corner)
     - 3.011%, missed

The sum is ``make check-ir-scaled`` on the sign-off results of both levels.
Maps of both rails at both levels are in doc/images: hrn_tile_VDD_ir.png and
hrn_tile_VSS_ir.png from the tile's sign-off voltages, hrn_top_VDD_ir.png and
hrn_top_VSS_ir.png from the top's (cells of the bands and one point for each
tile), and hrn_top_VDD_ir_network.png and hrn_top_VSS_ir_network.png from
the layout tool's network of the top solved at sign-off's powers
(``make ir-path``), which shows the drop at every tile pin over the tile
areas as well as the bands.

Hot spots
---------

.. list-table::
   :header-rows: 1

   * - Hot spot
     - Cause
     - What cleared it
   * - Top, the ends and corners of the die (r10: 40.3 mV on VSS)
     - single 8 um pads on 8 um M9 straps, and VSS bumps only in the middle
       row of the end columns
     - M8 and M9 meshes of 2 um straps, 30 um landings, all-VSS M9 beyond
       the end columns' landings (r11)
   * - Top, clock leaf buffers at the north-west corner (12.2 mV on VSS,
       first mesh)
     - a leaf in the corner that VSS reaches only from the middle row
     - not cleared by itself: in the later placement the leaf drew less
       (8.2 mV)
   * - Tile, a cluster of S3 data inverters (r10: 4.59 mV on VSS)
     - 512 inverters packed beside the S3 data flops
     - four free sites either side of each (r12)
   * - Tile, two stacked clock leaves (r12: 0.622% on VDD)
     - leaves of 33 and 46 registers on one rail
     - leaves of 32 registers at most (r12)
   * - Tile, the input buffers along the north edge (4.28 mV on VSS)
     - 641 buffers packed, 109 in the top row
     - open: padding them cost setup or hold (r12)

Lane toggle
-----------

``make check-lane-toggle`` runs the virus on the RTL and reads every bit of
both shifter stage registers of every slot in every tile at every edge of a
200-cycle window: 32,768 lanes, none held (CHECK PASS). The fault trial of
tests/lane_toggle, which clocks a slot's shifter only while the slot carries
a segment, was repeated on the current virus and fails with 74.9% of the lane
cycles held (slot 3 in every tile at 100%).

Not run: the virus on the netlist with cell delays (sign-off's activity comes
from a run without them, so glitch power is left out).
