Integration notes
=================

hrn_top sits between the MAC cluster to the north and the packet buffer to
the south. This page lists what the chip needs to place, connect, time and
supply it. The ports and their behaviour are given in the interface
specification.

Outline and pins
----------------

The block is a strip of about 770 x 154 um (5:1), with the eight tiles in one
row in port order from west to east. All ingress pins (ing_*) are on the
north edge, all egress pins (egr_*) on the south edge, and nothing is on the
short edges. Port p's pins lie over (north) or under (south) tile p. clk,
scan_clk, rst_n, test_mode and scan_en are at the middle of the north edge;
scan_in[4p+c] is on the north edge and scan_out[4p+c] on the south edge, both
in port p's column. Signal pins are on M5 and M7 and never above M7.

Data pins are placed bit plane first: within port p, bit b of byte j
(ing_data[512p + 8j + b]) lies at position 64b + j from west to east. The
MAC cluster and the packet buffer must place their pins in the same order, so
that each bit plane's wires run straight north and south. Markers and
handshakes of port p lie beside its data pins in the same column.

Timing
------

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Outside the block
     - Driver and load assumed
   * - ing_* (MAC cluster, abutting)
     - func
     - 224 ps of the 640 ps period, both directions
     - BUFx2_ASAP7_75t_L, 2 fF
   * - egr_* (packet buffer, across a channel)
     - func
     - 288 ps, both directions
     - BUFx4_ASAP7_75t_L, 8 fF
   * - every other port, and every port in shift
     - func and shift
     - 40% of its clock's period (256 ps for clk, 2 ns for scan_clk)
     - BUFx4_ASAP7_75t_L, 4 fF

The budgets count from the mean clock arrival at the block's port registers.
Every port goes straight into or out of a register. ing_ready and egr_valid
are each the AND of two registers, the port's own and its reset register.
rst_n is asynchronous to clk and is synchronized inside the block. scan_clk
is asynchronous to clk, and in shift mode the clock mux at the root selects
it (test_mode high).

Reset
-----

rst_n must stay low for at least two clk cycles. The interface specification
gives the cycle counts of assertion and release. After a reset each port
drops ingress segments until its first start of packet, and a packet open on
the egress when the reset came gets no end: the packet buffer must discard
it.

Power
-----

Supply comes only from bumps over the block, on a 50 um pitch, VDD and VSS
alternating in a checkerboard and landing on M9 pads: 15 columns by 3 rows.
M8 and M9 carry power only. The block's share of the static IR drop is 1.8%
at the top and 0.6% in a tile at the power virus's power, which is 3% per
rail at 1.25 times that power.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Built by
   * - GDS
     - hrn_tile, hrn_top (the tile merged in)
     - the flow's stream stage (not built yet)
   * - LEF abstract
     - hrn_tile
     - ``make abstract-tile``
   * - Liberty, slow, typical and fast
     - hrn_tile
     - ``make abstract-tile`` (one corner a session)
   * - Netlist
     - both
     - the flow (synthesized and placed netlists)
   * - SPEF
     - both
     - sign-off's extraction (not run yet)
   * - SDC, func and shift
     - both
     - constraints/
   * - Scan chain definitions
     - both
     - not written yet; the chains are stitched by location at placement

Scan flops of ASAP7 have an inverting output, so a chain inverts its data at
every flop; the chain definitions will give each chain's length and polarity.
