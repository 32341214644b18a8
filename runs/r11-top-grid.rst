r11: the top's power grid, sized from the drop along its worst paths
===================================================================

Where the drop accrued
----------------------

Sign-off's voltage files give the cells' pins only, so the drop along the
way was read from each rail's network as the layout tool builds it, solved in
ngspice (``make ir-path``: ``scripts/ir_network.tcl`` writes the networks at
sign-off's virus power, ``scripts/ir_path.py`` follows the largest current
from the worst load to its feed). On the layout of r10 that network reads a
little more than sign-off: 47.7 mV against 40.3 mV on VSS, with the worst
cell at the same north-west corner of the north band (sign-off: 39.4 mV
there, 40.3 mV in u_tile7).

.. list-table:: Drop along the worst path at the virus power, layout of r10 (mV)
   :header-rows: 1

   * - Segment
     - VSS, worst cell (5.3, 150.7)
     - VSS, worst tile pin (6.5, 133.7)
     - VDD, worst cell (77.6, 153.1)
     - VDD, worst tile pin (767.3, 77.9)
   * - Cell to M6 (M1, M2, V1 to V5, M5)
     - 3.2
     - \-
     - 6.3
     - \-
   * - M6 and V6
     - 1.4
     - 1.1
     - 1.7
     - 0.6
   * - M7 and V7
     - 0.1
     - 1.6
     - 2.7
     - 0.5
   * - M8 and V8
     - 8.7
     - 9.1
     - 0.1
     - 9.8
   * - M9 to the bump pad
     - 34.4
     - 31.0
     - 20.8
     - 20.6
   * - Total
     - 47.7
     - 43.0
     - 31.6
     - 31.5

Most of the drop lay on M9 and M8. Each bump fed its rail through one 8 x 8
um pad on a single 8 um strap, and a rail's bumps stand 100 um apart along a
row and 50 um apart between rows, so the current of a 50 x 50 um area ran up
to 70 um along one M9 strap into the pad. The worst points were the block's
corners and short ends: the end columns' corner bumps are VDD, so VSS
reached them only from the middle row. The tile's own pins and the band
straps took a few mV.

The grid
--------

The grid was changed where the current runs (commit of this record):

* M9 is a mesh of 2 um straps (the deck's largest width) 1 um apart, VDD and
  VSS alternating, and each bump lands on the four or five straps of its net
  under a 30 um square. The bumps are the block's supply pins, one pin of
  several boxes each, so sign-off feeds each rail over 103 to 106 boxes.
* M8 is the same mesh, horizontal.
* M7 is twice as dense as before (0.544 um straps, VDD and VSS alternating
  every 2.16 um), so every crossing with a tile's M6 strap pins carries a via
  array at half the former distance.
* Beyond the landings of the end bump columns every M7 and M9 strap is VSS.
* The band straps (M5 and M6) stay at the tile's density, which kept the
  clock tree's latency: mean arrival at SS 452 ps after the tree (the denser
  band straps of r10 took it from 498 to 625 ps).

Placement-stage estimates with the same network (per-instance power of r10)
chose among meshes: M8 and M9 meshes with 24 um landings read 11.3 and 15.2
mV, 30 um landings 9.8 and 13.3 mV, and VSS-only M9 at the ends 9.9 and 11.8
mV (VDD, VSS).

Results
-------

.. list-table::
   :header-rows: 1

   * - Top, sign-off ``--only ir``
     - r10 (29cb98f)
     - first mesh (e660cc3)
     - the same, in the layout of r16
   * - VDD drop at the virus power
     - 35.9 mV (5.12%)
     - 11.2 mV (1.61%)
     - 10.6 mV (1.52%)
   * - VSS drop
     - 40.3 mV (5.76%)
     - 12.2 mV (1.74%)
     - 8.2 mV (1.17%)
   * - Worst VSS point
     - u_tile7 pins
     - clock leaf buffers at the north-west corner (13.7, 149.0)
     - a clock leaf buffer at the north-west corner (16.7, 146.9)
   * - Routed WNS / hold WNS (flow, ps)
     - +18.3 / +1.9
     - +14.0 / +2.1
     - +16.0 / +1.7

The third column is the layout of r16 before its tile was rebuilt (the
sign-off run ``--only ir,slack`` of that layout). At the first mesh the
worst VSS point was a pair of clock leaf buffers in the corner that VSS
reaches only from the middle row; in the later placement the leaf there
drew less. The path from the worst cell, on the layout tool's network of the
first mesh::

  hrn_top VSS, worst cell (12.6, 143.1): 14.73 mV
    M1 to M5, V1 to V5  3.27 mV
    M6, V6              0.56 mV
    M7, V7              0.38 mV
    M8, V8              4.41 mV (two pieces, 0.12 and 3.81 mV, and their vias)
    M9                  6.13 mV, along an end-zone strap from y = 139 to 92
  hrn_top VDD, worst tile pin (767.3, 73.6): 9.54 mV
    M6, V6              0.31 mV
    M7, V7              0.20 mV
    M8, V8              9.04 mV, 72 um west to the landing of C13R1

M9 now takes less than half of the drop, and the landings no longer crowd it.
The remaining drop is lateral, on M8 and on the end zones' M9, to bumps 50
to 75 um away.

A trial that also made the end zones' M7 straps all VSS (grid of 06:30 in
this run's logs) was dropped: the band cells at the die's ends then reached
VDD only through the band's M6 straps, and read 22.6 mV (3.2%) on VDD even
without the tiles' power, which sign-off left out of that run because the
tile's GDS had been streamed again with new timestamps. The stream now writes
no timestamps (e5d3f54), so a re-stream keeps a block's report valid.

Not run on the first mesh: DRC and the whole sign-off; both ran in r16.
