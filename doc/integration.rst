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
scan_clk, rst_n, test_mode and scan_en are at the middle of the north edge.
scan_in[4p+c] and scan_out[4p+c] are both on the north edge in port p's
column, with one data pin between them. Every signal pin is on M5.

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

The budgets count from the clock arrival at the block's registers, not from
the clock edge at the clock pin. The reference is the mean arrival over every
register of the level that the clock reaches (the tiles' registers are not
part of it at the top), taken midway between the early and late arrival on
the final layout, and the constraints place the port delays at the register
nearest that mean. Under the 5% derates a max delay (setup) counts from that
register's late arrival and a min delay (hold) from its early arrival. At SS
in func mode, for example, the MAC cluster's 224 ps count from the late
arrival in the table below, so an ingress input may reach its pin 224 ps
after it.

The committed constraints measure this reference in a timing session of the
flow. The stand-alone constraints of the hand-off (``make handoff-sdc``) carry
it as numbers, one file for each level, mode and corner, since it moves with
the corner, and any timing tool reads them on their own. ``make
handoff-sdc-check`` times each SS and FF file against the committed
constraints on the final netlists and SPEF and fails where a port group's
worst setup or hold slack differs by more than 0.01 ps.

The tables give the arrivals from the clock edge at the clock pin, with the
assumed driver on that pin. Each interface's port registers are the registers
that its inputs reach or that drive its outputs, each counted midway between
its early and late arrival. In shift mode the timer holds the clock gates'
rising clock arc off with scan_en high, so the rising edge of scan_clk
reaches only the registers behind no clock gate, and the shift reference is
their mean.

.. include:: clock_arrivals_top.rst

.. include:: clock_arrivals_tile.rst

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
alternating in a checkerboard: 15 columns by 3 rows, 45 sites. Site CcRr
(column c from west, row r from south) stands at x = 34.804 + 50c um and
y = 27.220 + 50r um from the die's lower left corner, and is VDD where c + r
is even (23 sites, all four corners among them) and VSS where it is odd (22
sites). Each bump lands on the 2 um M9 straps of its net under a 30 um square
(five straps), which form the block's supply pins; ``bumps.csv`` in
the top's hand-off lists every site with its net, centre and straps. M8 and
M9 carry power only, as meshes of 2 um straps 1 um apart, so the chip's own
grid must not route over the block on those layers.

Under the power virus the block draws 755 mW at the typical corner (77.6 mW
in each tile, run r25), about 1.08 A on each rail at 0.7 V, or 47 to 49 mA a
bump.
The static drop is shared out as 1.8% for the top (bump to tile pin and the
top's own cells) and 0.6% for a tile at the virus power, which is 3% per
rail at 1.25 times that power. The bumps must hold the supply at that point;
the drop in the package and the chip's bump array comes on top.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/<level>/handoff/``
from the final layout, ``make scan-chains-tile scan-chains-top`` adds
the chain files, and ``make handoff-sdc`` the stand-alone constraints.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Level
   * - GDS
     - ``final.gds``
     - hrn_tile, hrn_top (the tile's GDS merged in)
   * - LEF abstract
     - ``hrn_tile.lef``
     - hrn_tile
   * - Liberty, slow, typical and fast
     - ``hrn_tile_<corner>.lib``, one corner a session
     - hrn_tile
   * - Netlist, without and with supplies
     - ``<level>.v``, ``<level>.pg.v``
     - both
   * - SPEF
     - ``<level>.spef``, extracted by the open OpenROAD build with the kit's
       rules and cut resistances, as sign-off extracts
     - both
   * - Bump map
     - ``bumps.csv``
     - hrn_top
   * - SDC, func and shift
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, as committed; they measure
       the port delays' reference in a timing session on the built tree
     - both
   * - SDC, stand-alone, by mode and corner
     - ``<level>.<mode>.<corner>.sdc`` (corner slow, typical or fast), the
       committed constraints with the reference written out as numbers from
       the final layout
     - both
   * - Scan chain definitions
     - ``<level>.scan_chains``
     - both

Scan chains
-----------

Every register of both levels is a scan flop with an inverting output
(``SDFHx*``, QN only), so a chain inverts its data at every flop. A tile has
four chains (``scan_in[3:0]`` to ``scan_out[3:0]``, shifted on ``clk``) and
the top 32 (``scan_in[31:0]`` to ``scan_out[31:0]``, shifted on ``scan_clk``
with ``test_mode`` and ``scan_en`` high).

Chain 4p+c of the top starts with chain c of ``u_tile<p>``, whose scan_in is
wired to the top's scan_in[4p+c] as in the RTL. It continues through a
quarter of port p's egress and responder registers in the south band, then
through a quarter of port p's ingress and extractor registers in the north
band, and ends at scan_out[4p+c]. The top's reset registers (the reset
synchronizer and each port's reset register) open the ingress part of the
chains whose scan_out pins are nearest to them.

The chain file is plain text, one item a line, with fields separated by
blanks. Lines starting with ``#`` are comments. Instance names are written
as they stand in the netlist, without the backslash of an escaped name. The
header describes the level:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``level NAME``
     - module of the netlist (``hrn_tile`` or ``hrn_top``)
   * - ``netlist FILE sha256 HASH``
     - netlist the chains were traced in
   * - ``tile_chains FILE sha256 HASH``
     - top only, the tile's chain file that gave the segments
   * - ``chains N``
     - number of chains
   * - ``flops N``
     - flops on all chains, the tiles' flops included
   * - ``own_flops N``
     - top only, flops of the top itself
   * - ``clock PIN``
     - shift clock (``clk`` in the tile, ``scan_clk`` at the top)
   * - ``enable scan_en high``
     - scan enable, active high
   * - ``mode test_mode high``
     - top only, held high while shifting

Each chain follows as a block from ``chain K`` to ``end``:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain K``
     - chain number
   * - ``scan_in PORT``, ``scan_out PORT``
     - ports of the chain
   * - ``clock PIN``, ``enable scan_en high``
     - as in the header
   * - ``length L``
     - flops between the ports
   * - ``inversion I``
     - 1 where a bit leaves at scan_out inverted
   * - ``flop POSITION POLARITY NAME``
     - scan flop, in shift order
   * - ``segment POSITION POLARITY INSTANCE CHAIN LENGTH INVERSION``
     - top only, chain CHAIN of tile INSTANCE

Position 1 is the flop next to scan_in. A segment takes the positions from
POSITION to POSITION + LENGTH - 1, and its flops are listed in the tile's
chain file. POLARITY counts the inversions modulo 2 between scan_in and the
element's scan input (every flop before it, and every inverter on the way).

A bit driven on scan_in before shift clock n is held in the flop at position
p from clock n + p - 1, as the bit XOR POLARITY (the QN pin shows its
inverse), and appears at scan_out from clock n + L - 1 on, XOR the chain's
inversion. For a flop inside a segment, the position within the tile is
added to the segment's position minus one, and the two polarities are added
modulo 2. No chain ends on the first stage of the reset synchronizer.
