r18: the tile's north edge pair, its scan enable leaves and the ECO's slew repair
===============================================================================

The tile was open on two sign-off items after r16: VSS drop of 0.611% against
its 0.6% share, and two scan enable pins over the 320 ps slew limit. Both
were traced to the layout of r12 and fixed at their cause, with the RTL of
f0a9128 and the constraints unchanged. The top was then rebuilt on the new
tile views.

Drop at the north edge
----------------------

Sign-off put the worst VSS points of r16 on the rail at y = 122.04 um, under
the input buffers that the ingress pins pack along the tile's north edge
(``input3387`` at (73.3, 122.0), 4.28 mV). The tile's M6 strap pairs lie on a
4.32 um pitch from the south edge, so the last pair ends 3.2 um (VSS) and
3.8 um (VDD) below the top rows, and the current of the two top rows climbs
M5 from the rails to that pair. Every other row has a pair within 2.2 um on
either side.

One more M6 pair now runs along the two top rows, VSS directly over the rail
that the packed buffers share and VDD one strap pitch below it
(``flow/hrn_tile/pdn.tcl``, placed from the core area and the row height).
The pair is part of the tile's supply pins, so the top's M7 straps join it
like the others. The ingress pins are on M5, so the pair blocks none of
them, and it lies outside the shifters' long-stride columns.

Scan enable leaves
------------------

Both pins over the limit in r16 hang from ``scan_en_tree_0_82``, a leaf
buffer at (11.4, 11.9) um whose 23 other sinks lie within 20 um of it. The
tree is built after the first global placement and kept as built, and the
incremental placement after it moved two decoder flops 80 um north, so that
leaf net ran across most of the tile. In the placed tile of r16, about 450
of the 9,610 leaf sinks sat more than 20 um from their leaf buffer, and 30
more than 60 um.

After the incremental placement, each sink more than 20 um from its leaf
buffer is now handed to the nearest leaf buffer (``regroup_tree_sinks`` in
``flow/common/scan.tcl``; 412 sinks moved in this placement). The ECO's
slew repair, which had run over every net with a 30% margin, is limited to
the nets of the scan enable tree from its root to the leaves: over all nets
it put a slew buffer into a merger path of the new placement and cost 26 ps
of setup (final -21.7 ps in the flow). With the leaves regrouped it found
one net to repair, the tree's root, which a slew repair of all nets had
covered before; restricted to the leaf nets alone, sign-off found that root
at 593 ps on 21 pins.

Route gate
----------

The top's first rebuild on these views stopped at its own gate before
detailed routing: setup -48.5 ps at global route, on the reset's bound from
``rst_n`` to the synchronizer's first stage. That bound ignores clock
latency, as sign-off requires for an asynchronous input, but its input delay
counts from a register's clock arrival, and global route reads the tree at
646 ps where the extraction reads 531 ps at SS. The gate now judges the
clocks' own path groups, and the reset's bound is timed after routing as
before. The tile's layout came out byte for byte the same with the new gate.

The tile's whole sign-off
-------------------------

``signoff run signoff/hrn_tile.toml -j 12 --record`` on the tile built in a
working checkout of c53b3e6 (53 minutes): SIGNOFF PASS, 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Tile, sign-off
     - r16
     - r18
   * - Setup WNS at SS (ps)
     - +21.4
     - +12.6
   * - Hold WNS, every corner (ps)
     - +0.65
     - +2.0 (FF; +11.7 at SS)
   * - Static drop at the virus power, VDD
     - 0.579%
     - 0.558% (3.91 mV, at the clock gate u_ctrl.u_sum_gate.u_icg)
   * - Static drop at the virus power, VSS
     - 0.611%
     - 0.500% (3.5 mV, at the leaf buffer clkbuf_leaf_1_clk)
   * - Scan enable pins over the slew limit
     - 2
     - 0
   * - Power under the virus (mW)
     - 76.07
     - 74.64 (clock 8.19, sequential 37.36, combinational 29.09)
   * - Cells, utilization
     - 
     - 46,388, 69.0%

The layout's own figures at the end of the flow: setup +18.1 ps placed,
+11.7 after the tree, +1.0 at global route after repair, +4.5 routed and
+4.2 final at SS; hold +2.7 ps at FF. The tile's SLVT share is 10.16% of
its cells and its hold cells 2.71% of its cell area (``make
check-cells-tile``). The setup margin fell from r16's +21.4 ps to +12.6 ps
in sign-off: the extra pair and the regrouped scan enable leaves gave a new
placement, and the worst paths are again the S1 to S2 decoder paths into
clock-gated registers; the target of +10 ps at SS holds.

The top's chain order by clock gate
-----------------------------------

The first top on these tile views (commit c53b3e6, built twice with the
same result) came to 17,653 hold cells, 9.13% of its own cell area against
7% (r16: 6.37%), with setup +5.3 ps and hold +1.6 ps at the end of the
flow. The route stage's hold repair found 11,900 endpoints under the margin
(worst -63.0 ps, total -322,827 ps) and put in 17,180 cells. About 3,500 of
the padded ends were scan inputs of chain steps between registers of
different clock gates: stitching orders each quarter of a port's registers
by location alone, so the responder's beat registers and the egress skid
registers placed among them, on different gated branches, alternate along
the chain, and each such step crosses the skew between the two branches.

Three changes to the repair were tried on that order and gave more hold
cells, not fewer: no hold margin in the route stage's repair; larger
buffers in the clock tree (BUFx16f, a BUFx24 root), which took 20 ps off
the insertion delay; and a delay cell behind every ingress input buffer
ahead of the repair (10.50%).

The stitching now groups each chain part's registers by the net at their
clock pins (the clock gate's output, or the ungated clock), orders each
group in bands as before, and links the groups from west to east
(``gated_snake_order`` in ``flow/hrn_top/scan.tcl``). Chain lengths and
their tile-first order stay as they were. On the same tile views:

.. list-table::
   :header-rows: 1

   * - Top, flow
     - order by location (c53b3e6)
     - order by clock gate (2af33e1)
   * - Endpoints under the hold margin after routing
     - 11,900 (-63.0 ps)
     - 9,636 (-65.5 ps)
   * - Hold cells put in by the route stage
     - 17,180
     - 10,505
   * - Hold cells at the end, share of the top's own cell area
     - 17,653, 9.13%
     - 10,768, 6.12%
   * - Hold cells whose only load is a scan input
     - about 3,500
     - 23
   * - Setup WNS at SS, final (ps)
     - +5.3
     - +21.7
   * - Hold WNS, every corner, both modes, final (ps)
     - +1.6
     - +2.0
   * - Mean clock arrival at SS after the tree (ps)
     - 524.0
     - 503.6

The split of the final hold cells by their loads comes from the top's
hand-off netlist: 3,907 drive a register's D pin alone, 3,781 another hold
cell, and most of the rest the logic ahead of a D pin. The SLVT share of
the top is 4.01% (``make check-cells-top``), and the scan check and the
top's shift simulation of 32 chains of 3,196 to 3,199 registers pass on
the new order (``make check-scan-top``, 3,264 cycles).

Flat timing
-----------

``make flat-timing`` on both levels' hand-off SPEF, order by clock gate:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +10.92
     - +1.34
   * - func, FF
     - +161.82
     - -1.44 (149 endpoints)
   * - shift, SS
     - +2619.07
     - +3.63
   * - shift, FF
     - +2792.90
     - -0.81 (86 endpoints)

The worst ends that the reports list are ingress registers (``ing_data``
to ``g_port[4].u_ingress.skid_word``, and ``main_word`` in shift mode). Flat, the port delays count from the
mean arrival over all 102,330 registers, three quarters of them in the
tiles. At FF that reference pin's clock reads 273.1 ps and the worst
register's 311.9 ps; the input's path (its buffer and one HB3 delay cell,
47.8 ps) ends 1.4 ps short of that gap with the 8 ps of uncertainty and
2.5 ps of hold time.

One change was tried against it on this layout: 3 ps more hold
uncertainty (11 ps) at the clock pins of the 9,624 registers that the
ingress ports reach, for the ECO's hold repair alone. It added 553 hold
cells (6.22%) and cleared all but one end in each mode (func -1.18 ps,
shift -0.36 ps, both at ``scan_in[3]`` to the first register of tile 0's
chain, whose delay cells the tile holds), but the flow's final setup at SS
fell from +21.7 to +3.2 ps: the new cells went behind the mux in front of
``main_word``, which also carries the path from ``skid_valid``. It was not
kept; flat timing stays listed.

The clock arrival spread (``make check-clock-skew``) is 28.8 ps in a tile and
56.3 ps across the block at SS, 31.1 and 47.4 ps at FF.

Not run here
------------

The top's whole sign-off on these layouts and the own checks that read it
are in the record of the release run (r19). The timing audit's retry is
recorded there too.
