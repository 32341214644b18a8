Design plan
===========

bagamoyo-hrn is the header resize network of an eight-port SIIT translator.
The header editor upstream marks, for each packet, how many bytes its header
grew or shrank (from -48 to +48). The block opens a gap of that many zero
bytes at the packet's start, or removes that many bytes from it, and repacks
the stream so that every output word is full. It is built for ASAP7 at
1.5625 GHz (640 ps) at the slow corner (SS, 0.63 V, 100 C).

The behaviour at the ports is specified in the interface specification
(interface.rst). This document gives the structure, the clocking, the
floorplan and the budgets, and derives their sizes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - tile
     - hrn_tile
     - u_tile0 to u_tile7, port order
     - segment decoder (hrn_seg_decoder), prefix-sum and residue unit
       (hrn_prefix_residue), one byte shifter per slot (hrn_byte_shifter),
       merger (hrn_merger), control unit (hrn_ctrl)
   * - top
     - hrn_top
     - one
     - per port: ingress staging (hrn_ingress_stage), configuration
       extractor (hrn_cfg_extractor), egress staging (hrn_egress_stage),
       configuration responder (hrn_cfg_responder); shared: clock mux
       (hrn_clock_mux), reset synchronizer (hrn_reset_sync) and the port
       reset registers

The tile is hardened once and placed eight times. Clock gates, the clock mux
and the synchronizer are wrappers (hrn_clock_gate, hrn_clock_mux,
hrn_reset_sync) around kit cells or plain flops. There is no memory: the only
state is the residue word, the settings and the counters.

The number of shifter slots, SLOTS in hrn_pkg, sets the tile's size. Two
slots would cut the virus's egress to about 4,100 Gb/s, because 11 of every
19 virus words carry three segments, so SLOTS is 3 or 4.

Throughput
----------

The bus carries 512 bits a cycle, so one word per cycle at 1.5625 GHz is
800 Gb/s, the rate of one 800GbE port, and 6.4 Tb/s for the block. Output
bytes equal input bytes under the virus (a 28-byte IPv4 packet grows to 76
bytes, a 48-byte IPv6 packet is removed whole), so the egress must carry a
full word every cycle. The two-word window, a fill of up to 64 bytes and the
gap-first rule keep it so: the largest window the virus asks for is exactly
128 bytes (a fill of 60 and a word of 68 output bytes).

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Unit
     - Register holds
   * - S0
     - top
     - ingress staging, extractor
     - the port's word and fields, one skid entry, ing_ready
   * - S1
     - tile
     - input register
     - the word, fields and request, one skid entry, in_ready
   * - S2
     - tile
     - segment decoder
     - per slot: first kept byte, length, gap, flags; output size prefix
       sums; the removal carried into the next word
   * - S3
     - tile
     - prefix-sum and residue
     - per slot: window offset, rotate amount, masks; output markers; the
       fill and the output word's segment count
   * - S4
     - tile
     - byte shifter, first half
     - strides of 1, 2, 4 and 8 bytes
   * - S5
     - tile
     - byte shifter, second half
     - strides of 16 and 32 bytes; the window's two halves take the same
       rotated word
   * - S6
     - tile
     - merger
     - the emitted word with its markers, and the residue word
   * - S7
     - top
     - egress staging, responder
     - the port's output word, and the entries that absorb a stall

Eight registers lie between the ingress and egress pins, and a packet's first
bytes may wait one cycle in the residue, so the latency is at most 9 cycles
against the limit of 11. One stage may be added for timing closure, and none
after that.

The fill recurrence in S3 is one cycle by architecture. S2 computes all that
does not depend on the fill: lengths, gaps, the removal carried from word to
word (its own recurrence) and the prefix sums of the slot sizes within the
word. S3 adds the 7-bit fill (0 to 64) and decides which slots fit.

Clocks, reset and modes
-----------------------

The core clock clk (640 ps) and the test clock scan_clk (5 ns, 200 MHz) enter
at the middle of the north edge. The clock mux at the root selects scan_clk
when test_mode is high. Every register is on the mux's output. Each tile has
one clock pin (clk), which carries scan_clk in shift mode, so the tile's
shift-mode constraints create the clock scan_clk on that pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clock of every register
   * - func
     - 0
     - 0
     - clk
   * - shift
     - 1
     - 1
     - scan_clk

rst_n passes a two-stage synchronizer of plain flops, one port reset register
per port in the top, and one register in each tile. The reset is synchronous
everywhere, because ASAP7 scan flops have no asynchronous reset, and it opens
every clock gate. The interface specification gives the cycle counts.

Per-stage budget
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 640
   * - Setup uncertainty
     - -20
   * - Clock-to-output, LVT scan flop (SDFHx1)
     - -84
   * - Setup time and 5% late and early derate on the clock paths
     - about -56
   * - Logic and wire per stage
     - about 480

Placed timing must be within 5% of the period (32 ps) before detailed
routing starts.

Port budgets
~~~~~~~~~~~~

The top's ports keep the specification's budgets in func mode, against the
mean clock arrival at the port registers: the MAC cluster abuts the north
edge and uses 224 ps of each ingress path, and the packet buffer across a
channel uses 288 ps of each egress path. Every other port, and every port in
shift mode, keeps 40% of its clock's period. That leaves 416 ps from an
ingress pin into its register and 352 ps from an egress register to its pin,
so every top port goes straight into or out of a register.

The tile's boundary is budgeted as follows (share of the period outside the
tile):

.. list-table::
   :header-rows: 1

   * - Tile port group
     - Outside
     - Inside
   * - in_*, cfg_req_*
     - 55% (352 ps)
     - 288 ps
   * - in_ready
     - 50% (320 ps)
     - 320 ps
   * - out_*, cfg_rsp_*
     - 45% (288 ps)
     - 352 ps
   * - out_ready, rsp_gap_req
     - 30% (192 ps)
     - 448 ps

Floorplan
---------

The block is a 5:1 strip between the MAC cluster to the north and the packet
buffer to the south: ingress pins on the north edge, egress pins on the south
edge, nothing on the short edges. The eight tiles stand in one row in port
order, west to east, all in R0. Port p's staging registers sit in the north
and south bands directly over and under tile p, so that ingress and egress
wires run straight in y. Inside a tile the data flows north to south, from S1
at the north edge to S6 at the south edge.

Sizes
~~~~~

The tile outline is set from the measured cell area at 62% utilization, and
its proportions are chosen so that the whole block comes out as a 5:1 strip.
The bands are sized from the top's own cells, each assigned to the band of
the registers it connects to, at the same utilization. The plan's estimates
and the first placement (run r02) compare as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Placed (r02)
   * - Tile cell area with scan flops
     - 6,700 um2
     - 6,534 um2 at the start of placement
   * - Tile core
     - 84 x 128 um
     - 86.8 x 121.5 um (62.0%)
   * - Tile outline
     - 84 x 128 um
     - 88.9 x 123.7 um
   * - Channels between tiles
     - 8 um (limit 12 um)
     - 8.02 um
   * - North band
     - 12 um
     - 15.7 um, 62% filled
   * - South band
     - 14 um
     - 14.9 um, 62% filled
   * - Die
     - about 765 x 153 um
     - 769.6 x 154.2 um (4.99:1)

The die is the row of tiles and channels (8 x 88.9 + 7 x 8.0 um, plus the
margins) by the tile height and both bands. The outline is fixed from RTL
freeze (commit f0a9128) on: die 769.6 x 154.2 um, tile 88.9 x 123.7 um. The north band is the larger,
since it holds each port's ingress word register, skid entry and extractor,
and the clock trunk.

Bit-plane columns
~~~~~~~~~~~~~~~~~

A tile is laid out as eight bit-plane columns, about 10.5 um wide. Column b
holds bit b of every byte lane of S1, of each slot's shifter and of the
merger. A byte shift moves a byte to another lane but never to another bit
plane, so its wires stay inside the column. In byte order the stride 16 and
32 stages of four slots would need about 6,000 nets across the tile's middle,
against about 4,400 horizontal M4 and M6 tracks; in bit planes the worst cut
carries about 500. Byte masks, rotate amounts and markers are broadcast to
all columns, and the control unit sits on the tile's east side. Data pins are
placed bit plane first at both levels (bit b of byte j at position 64b + j),
so that a tile's input, output and window lanes of one bit plane line up in
one column.

Clock tree
~~~~~~~~~~

The clock root (clk, scan_clk and the clock mux) is at the middle of the
north edge. A balanced trunk in the north band reaches each tile's clock pin
at the middle of its north edge, and the band registers hang from the same
trunk. The top's trunk is balanced against the tile's insertion delay from
the tile's timing view. Skew must stay within 60 ps inside a tile and 120 ps
across the block.

After routing, the align stage measures the tiles' registers against the
top's flat (the routed top with each tile's hand-off netlist and parasitics)
and puts one clock buffer at each tile's clock pin, sized so that the tile's
registers come nearest the top's mean arrival at FF, since the port delays
count from the mean over all registers in flat timing and over the top's own
in the top's timing (run r21).

Routing layers
~~~~~~~~~~~~~~

Tiles route signals on M1 to M6. The top routes signals up to M7. M8 and M9
carry power only.

Power grid and IR drop
----------------------

Supply comes only from bumps over the block, on a 50 um pitch, VDD and VSS
alternating in a checkerboard and landing on M9. The die (769.6 x 154.2 um)
holds 15 columns by 3 rows of bumps, 45 sites, centred on the die. A site is
VDD where its column and row numbers add up to an even number, so VDD has 23
sites, among them all four corners, and VSS has 22. Each bump lands on the M9
straps of its net under a 30 um square. The bumps are the block's supply
pins, and sign-off feeds each rail there. The flow writes the bump map
(``bumps.csv``) beside the top's layout.

The limit is a static drop of 3% per rail at 1.25 times the virus power.
Static drop scales with current, so that is 2.4% at the virus power that is
simulated. The levels' drops add, and the budget is split as 1.8% for the top
(bump to tile pin, and the top's own cells) and 0.6% for the tile (tile pin
to cell).

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Joined to
   * - M1, M2
     - rails on every row of the bands
     - M5 by via stacks
   * - M5
     - VDD and VSS pairs of 0.12 um every 4.32 um, in the bands; every
       2.16 um beyond the centres of the end bump columns
     - M6
   * - M6
     - VDD and VSS pairs of 0.288 um every 4.32 um, in the bands
     - M7
   * - M7
     - 0.544 um, VDD and VSS alternating every 2.16 um, over the whole die
     - each tile's M6 strap pins and the band M6 straps, by via arrays
   * - M8
     - 2 um, VDD and VSS alternating every 3 um
     - M7 and M9 at every crossing
   * - M9
     - 2 um, VDD and VSS alternating every 3 um in one group of 16 for each
       bump column, aligned to its landings; beyond the landings of the end
       bump columns every strap is VSS
     - the bumps

M8 and M9 carry nothing but power, so both are drawn at the deck's largest
width (2 um) and smallest spacing for wide metal (1 um). The block draws about
6 W/mm2 under the virus (729 mW at RTL freeze), and the drop at the first
layout accrued mostly on M9 and M8, on the way from the farthest cells to a
single 8 um pad on one strap (run r11). The mesh and the 30 um landings feed
each rail over many straps. The end columns' corner bumps are VDD, so VSS
reaches the die's ends only from the middle row. The straps beyond those
landings therefore all carry VSS. Each bump column has its own group of M9
straps that starts at the west edge of its landings, so that every landing
holds five straps of its net, and at both ends of the die the landing's outer
strap is VSS, beside the end zone's straps. With a single uniform mesh a third
of the landings held only four straps of their net, among them the west end's
middle-row VSS landing, and the VSS drop at the north band's west end was
1.951% (run r19). The bands beyond the end columns' centres, which draw VSS
from the middle row alone, also have M5 straps twice as dense, so that their
rails reach a via stack within about 1 um (run r20). Every strap crossing gets
a full via array, since the pre-tape-out checklist for placement, routing,
drive and IO asks for as many vias as the area allows where current is heavy
(section 3, drive and load checks).

Each tile's grid runs from its M6 strap pins through M5 straps to the M1 and
M2 rails. The M6 pairs lie on a 4.32 um pitch from the south edge, and one
more pair runs along the two top rows, VSS over the rail that the input
buffers of the north-edge ingress pins share (run r18). The tile's hot spots
are expected over the shifters, in tile centres between bump rows. They are
cleared by straps and vias on the tracks that the bit-plane layout leaves
free, and by spreading cells and clock buffers. Elsewhere the band straps stay
at the tile's density, because the clock tree and the reset tree run through
the bands on M4 to M6, and denser band straps detoured them (run r10).

Scan
----

Every register is a scan flop without asynchronous reset. Plain flops are
swapped for scan flops after the floorplan, and the chains are stitched by
location after the first global placement. Each tile has four chains of equal
length. The top has 32 chains. Chain 4p+c starts at scan_in[4p+c] and enters
chain c of tile p first, so that each tile's scan_in stays tied to a top
port as in the RTL. It then passes through a quarter of port p's egress and
responder registers and a quarter of port p's ingress and extractor
registers, and ends at scan_out[4p+c] on the north edge over tile p. Within
each quarter the registers of one clock gate stay together, ordered in bands,
and the groups follow from west to east, so that few chain steps cross the
skew between two gated branches (run r18). All
chains lie within 5% of each other in length, and none ends on a
synchronizer's first stage. Every clock gate's test enable is scan_en.

Power virus
-----------

The virus is a testbench run (test=virus): 28-byte IPv4 packets at +48
alternating with 48-byte IPv6 packets at -48 on all eight ports, back to back,
with data bytes that invert every cycle. Every slot's shifter rotates the
whole unmasked input word every cycle, used or not, and bytes are masked only
in the merger, so every shifter lane in all eight tiles toggles every cycle.
The run gives the activity for power and IR drop at both levels.
