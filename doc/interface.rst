Interface specification
=======================

bagamoyo-hrn resizes packet headers on eight 800GbE ports. Each port has one
tile (hrn_tile) that takes a 512-bit segmented word per cycle, opens or closes
a gap at the start of every packet as the packet's delta asks, and repacks the
stream into full output words. The top (hrn_top) holds each port's ingress and
egress staging, the extractor that takes configuration packets out of the
ingress stream and the responder that puts their answers into the egress
stream. This document states what is seen at the ports and the programmer's
registers of both levels. It is the reference for the testbench and the
reference model.

Segmented bus
-------------

Ingress (ing\_ at the top, in\_ at the tile) and egress (egr\_ at the top,
out\_ at the tile) use the same bus. A word moves in a cycle in which valid
and ready are both high at the rising edge of clk. Only a word that moves
counts. The sender may change or withdraw a word until it moves, and the
egress keeps a valid word unchanged until it moves.

.. list-table::
   :header-rows: 1

   * - Field (per port)
     - Width
     - Meaning
   * - valid, ready
     - 1, 1
     - A word moves when both are high.
   * - data
     - 512
     - 64 bytes. Byte j is data[8j+7:8j].
   * - seg_valid
     - 4
     - Segment k is present.
   * - seg_sop, seg_eop
     - 4, 4
     - Segment k starts or ends a packet.
   * - seg_start, seg_end
     - 4 x 6
     - First and last byte of segment k, inclusive (seg_start[6k+5:6k]).
   * - seg_delta
     - 4 x 7
     - Two's complement code (seg_delta[7k+6:7k]), read where seg_sop is set.

Present segments fill slots 0 upward. Segment k+1 starts after segment k
ends. A packet that does not end in a word continues in segment 0 of the next
word that carries a segment. Bytes outside every segment are idle.

The delta code means:

.. list-table::
   :header-rows: 1

   * - Code
     - Ingress
     - Egress
   * - -48 to +48
     - The resize to apply to this packet.
     - The resize that was applied (0 when none was).
   * - -64
     - Configuration packet, taken out by the extractor.
     - Response packet from the responder.
   * - any other
     - Out of range: the packet passes unchanged and counts as a violation.
     - Never sent.

Ingress rules
~~~~~~~~~~~~~

The sender keeps segments ordered and inside the word (start not above end,
each segment after the one before, and at most one segment of a packet in a
word). The block handles these cases of framing:

* A word whose seg_valid is not a run of ones from bit 0 is taken with only
  that run. The segments above the first clear bit are dropped.
* A segment without seg_sop that arrives while no packet is open on the port
  is dropped. After a reset every port therefore drops segments until its
  first start of packet.
* A segment with seg_sop while a packet is open starts a new packet. The open
  packet gets no end on the egress.
* A valid word without segments is taken and produces nothing.

Resize rules
------------

A data packet is a packet whose ingress delta code is not -64. Its delta d is
applied when resizing is enabled, the code lies in -48 to +48, and
delta_min <= d <= delta_max. Otherwise the packet passes unchanged and
reports delta 0 on the egress. A packet left unchanged while resizing is
enabled, because of an out-of-range code or a delta outside the limits, counts
as a limit violation. With resizing disabled no violation is counted.

* d > 0 inserts d zero bytes ahead of the packet's first byte.
* d < 0 removes the packet's first min(-d, length) bytes. The removal can
  span words.
* A packet whose bytes are all removed leaves no trace on the egress, markers
  included, and counts as removed.
* The egress start of packet lies on the first byte that is sent, and carries
  the applied delta. A kept packet's egress segments carry exactly the
  inserted zeros followed by the kept bytes, in order.

Egress words
------------

The egress carries each port's data packets in ingress order, resized, with
the responses inserted between packets. Every egress word keeps these rules:

* It has at most four segments, in slots 0 upward, and a packet has at most
  one segment in a word.
* Its segments are contiguous from byte 0: segment 0 starts at byte 0 and
  segment k+1 starts one byte after segment k ends. Bytes after the last
  segment are zero.
* A segment without seg_sop continues the packet of the last segment of the
  previous word.
* seg_delta is the applied delta on a start of packet of a data packet, -64
  on a response, and 0 elsewhere.

A word is full (64 bytes of segments) except in these cases:

1. The next segment would be a fifth one in the word. It starts the next word
   instead.
2. A residue (the bytes left over from the previous cycle) that the current
   cycle's bytes do not complete leaves in that cycle as a partial word, so
   that no byte waits in the tile longer than one cycle.
3. A response gap is requested (see Configuration). The word is closed after
   the next packet end.

Which bytes end up in which word otherwise depends on arrival times and
stalls, so the testbench compares packets, and checks the word rules above.

Throughput
~~~~~~~~~~

At delta 0 each tile takes and emits one word per cycle: 800 Gb/s a port,
6.4 Tb/s for the block. A tile processes at most SLOTS segments of a word per
cycle (SLOTS is 3 or 4). A word with more segments, or one whose growth does
not fit the tile's two-word window, is taken over several cycles. The
extractor takes one more cycle for a word from which it drops a segment, and
two more for a word that carries part of a configuration packet. In all these
cases ing_ready falls meanwhile. A positive delta that does not fit the window
together with the segment's bytes is issued first, and the bytes follow in the
next cycle.

Every stall that holds the tile's input lowers in_ready in the next cycle,
and the top lowers ing_ready in the cycle after it sees in_ready low. Skid
entries absorb the words that were already under way. A packet therefore
never waits behind growth or a long word while ing_ready stays high.

Latency
~~~~~~~

The latency of a packet is counted from the cycle in which the word holding
its first kept byte moves on the ingress, to the cycle in which its egress
start of packet is first presented (egr_valid high). A packet counts only
when ing_ready and egr_ready are high in every cycle between. A removed packet
does not count. The pipeline is eight registers from ingress to egress, and a
packet's first bytes may wait one more cycle in the residue, so the latency
is at most 9 cycles. The limit is 11.

Configuration
-------------

A configuration packet has ingress delta code -64 and exactly 16 bytes. It may
span several words. The extractor takes it out of the stream, and the port's
tile carries it out as a request at the packet's place in the stream. A
configuration packet of any other length, or one that a start cuts, is taken
out without a request.

Request format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0
     - command
     - 0: read. 1: write the settings, then read. Other values: read, with
       status 1.
   * - 1
     - tag
     - Returned in the response.
   * - 2
     - enable
     - Bit 0 enables resizing (write only).
   * - 3
     - delta_min
     - Lower delta limit, signed byte (write only).
   * - 4
     - delta_max
     - Upper delta limit, signed byte (write only).
   * - 5 to 15
     - reserved
     - Ignored.

Settings and their values after reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Meaning
   * - enable
     - 1
     - 1
     - Resizing enabled.
   * - delta_min
     - 8, signed
     - -48
     - Smallest delta applied.
   * - delta_max
     - 8, signed
     - +48
     - Largest delta applied.

Ordering
~~~~~~~~

A request takes effect exactly between the packets before it and the packets
after it in the ingress stream of its port. A write applies to every data
packet whose start follows the configuration packet's start, and to none
before. A read samples the counters at the same point: they count every data
packet that started before the configuration packet, and none after. The
outcome therefore never depends on stalls. The one exception is the stall
counter, which counts cycles.

Only one request per port is outstanding, from the cycle in which its word
enters the tile until its response has moved on the egress. When the
extractor meets the start of another configuration packet meanwhile, it sends
the segments of the word ahead of that packet at once, and holds the packet
and the rest of the word (ing_ready low) until the response has left. So two
configuration packets in one word, or a configuration packet after the end of
a data packet whose start is still in flight, never hang the port.

A start of packet that arrives while a data packet is open cuts that packet
(see Ingress rules), and the cut packet gets no end on the egress. Behind a
packet that a start has cut, a pending response goes out once the tile has
offered no word for 32 consecutive cycles with out_ready high, wherever the
cut lies and whatever the bytes of the cutting packets (configuration packets,
held or not, and data packets whose bytes so far are all removed). With
egr_ready high the response is then presented 32 cycles after the cut
packet's last egress word, or in the cycle after it is complete if that is
later. The 32 cycles count only while the tile's stream stands inside the cut
packet, and the count ends two cycles after the tile takes kept bytes of a
later packet. A response released by then goes out ahead of those bytes. If
the tile has closed a word for the response gap (see Response format) before
the 32nd cycle, the response goes out in that gap's free cycle instead. A
packet that no start has cut is never cut by a response, however long its
ingress pauses.

Counters
~~~~~~~~

Each tile keeps nine counters of 48 bits, which saturate at all ones and are
cleared only by reset. All but the stall counter count in stream order, at the
point where a request samples them.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Counts
   * - 0
     - packets
     - data packets, at their start
   * - 1
     - bytes_in
     - ingress bytes of data packets
   * - 2
     - bytes_out
     - egress bytes of data packets (inserted zeros included)
   * - 3
     - grown
     - packets with an applied delta above 0
   * - 4
     - shrunk
     - packets with an applied delta below 0
   * - 5
     - violations
     - limit violations
   * - 6
     - removed
     - packets whose bytes were all removed, at their end (a packet cut by a
       start is not counted)
   * - 7
     - requests
     - requests carried out, the current one included
   * - 8
     - stall_cycles
     - cycles in which egr_ready is low while the tile holds a word or residue
       bytes in any stage

Response format
~~~~~~~~~~~~~~~

The response is one 64-byte packet (a single segment from byte 0 to 63, start
and end of packet, delta code -64) in an egress word of its own.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - command, as received
   * - 1
     - tag, as received
   * - 2
     - enable after the request
   * - 3
     - delta_min after the request
   * - 4
     - delta_max after the request
   * - 5
     - status: 0, or 1 for an unknown command
   * - 6, 7
     - 0
   * - 8 + 6i to 13 + 6i
     - counter i (i = 0 to 8), least significant byte first
   * - 62, 63
     - 0

The responder inserts the response into a cycle in which the tile offers no
egress word and the port's egress stream is between packets, whatever
egr_ready does. If no such cycle comes within 256 cycles of the response being
complete, it raises rsp_gap_req. The tile then closes its output word after
the next packet end and leaves the following cycle free (out_gap), and the
response goes out in that cycle and in no other, or behind a cut packet as
stated under Ordering. No other word is closed for the request. The time from
a request to its complete response is not specified, so the packet after
which the response comes is left to the design.

Reset
-----

rst_n is active low and asynchronous to clk. It resets the whole core domain
(every register of every port): there is no other reset. It must stay low for
at least two clk cycles. Registers have no asynchronous reset. rst_n passes a
two-stage synchronizer and one register of the top (the port reset), and each
tile registers the port reset once more (the tile reset). Every clock gate is
open while its reset is active, so every register that has a reset value
takes it.

Let edge n be the first clk edge that samples rst_n low, and edge m the first
that samples it high again.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Top registers take their reset values
     - edge n+3
   * - Tile registers take their reset values
     - edge n+4
   * - ing_ready and egr_valid are low
     - from edge n+2 (combinationally from the port reset) until release
   * - Port reset released
     - edge m+2
   * - ing_ready first high
     - after edge m+4
   * - Tile reset released
     - edge m+3

While the port reset is active, ing_ready and egr_valid are low, so no port
accepts or offers a transfer while the logic behind it is in reset. A transfer
in the cycle after ing_ready first rises is taken normally. A reset discards
every word and configuration request in flight, clears the counters and the
settings, and ends any outstanding request. A packet that was open on the
egress when the reset came gets no end, and the packet buffer must discard it.
The ingress drops continuation segments until the first start of packet.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - clk
     - core clock pin
     - 640 ps (1.5625 GHz)
   * - scan_clk
     - test clock pin, asynchronous to clk
     - 5 ns (200 MHz)
   * - func
     - mode
     - test_mode = 0, scan_en = 0. clk drives every register.
   * - shift
     - mode
     - test_mode = 1, scan_en = 1. scan_clk drives every register through the
       clock mux at the root.

Each tile has one clock pin (clk), which carries scan_clk in shift mode.

Ports of hrn_top
----------------

Port p of the bus uses bits [512p +: 512] of data, [4p +: 4] of seg_valid,
seg_sop and seg_eop, [24p +: 24] of seg_start and seg_end, and [28p +: 28] of
seg_delta.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - north, middle
     - core clock
   * - scan_clk
     - in
     - 1
     - north, middle
     - test clock
   * - rst_n
     - in
     - 1
     - north, middle
     - reset, active low
   * - test_mode
     - in
     - 1
     - north, middle
     - selects scan_clk at the clock mux
   * - scan_en
     - in
     - 1
     - north, middle
     - scan shift enable, test enable of every clock gate
   * - scan_in
     - in
     - 32
     - north, port p's column
     - chain 4p+c input
   * - scan_out
     - out
     - 32
     - north, port p's column
     - chain 4p+c output
   * - ing_valid, ing_ready
     - in, out
     - 8, 8
     - north, over tile p
     - ingress handshake
   * - ing_data
     - in
     - 4096
     - north
     - ingress bytes
   * - ing_seg_valid, ing_seg_sop, ing_seg_eop
     - in
     - 32 each
     - north
     - ingress markers
   * - ing_seg_start, ing_seg_end
     - in
     - 192 each
     - north
     - ingress segment bounds
   * - ing_seg_delta
     - in
     - 224
     - north
     - ingress delta codes
   * - egr_valid, egr_ready
     - out, in
     - 8, 8
     - south, under tile p
     - egress handshake
   * - egr_data, egr_seg_*
     - out
     - as on ingress
     - south
     - egress bytes and markers

ing_ready and egr_valid come from registers (ANDed with the port's reset
state). Every output of the top but scan_out comes from a register in the
same port's staging.

Ports of hrn_tile
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - north
     - clock, tile reset input (active low, synchronous)
   * - scan_en, scan_in
     - in
     - 1, 4
     - north
     - scan
   * - in_valid, in_ready
     - in, out
     - 1, 1
     - north
     - word handshake, in_ready registered
   * - in_data, in_seg_*
     - in
     - as the bus
     - north
     - word from the top's ingress staging
   * - cfg_req_valid
     - in
     - 1
     - north
     - the word carries a request
   * - cfg_req_slot
     - in
     - 2
     - north
     - number of the word's segments that come before the request
   * - cfg_req_data
     - in
     - 128
     - north
     - the configuration packet's 16 bytes, byte 0 in bits 7:0
   * - in_cut
     - in
     - 1
     - north
     - a configuration start at the ingress has cut the packet that stands
       open in the tile's input stream (from a top register)
   * - out_valid, out_ready
     - out, in
     - 1, 1
     - south
     - word handshake, out_ready from a top register
   * - out_data, out_seg_*
     - out
     - as the bus
     - south
     - resized word
   * - cfg_rsp_valid, cfg_rsp_last
     - out
     - 1, 1
     - south
     - response beat, last of eight
   * - cfg_rsp_data
     - out
     - 64
     - south
     - response bytes 8b to 8b+7 in beat b
   * - out_gap
     - out
     - 1
     - south
     - with out_valid low, a cycle that may carry the response: the free
       cycle of a response gap, or a cycle after 31 idle ones behind a cut
       packet
   * - rsp_gap_req
     - in
     - 1
     - south
     - the responder asks for a free egress cycle
   * - egr_stall
     - in
     - 1
     - south
     - egr_ready was low in the previous cycle (for the stall counter)
   * - scan_out
     - out
     - 4
     - south
     - scan chain outputs

The tile's word stream is always well formed: the extractor has already
applied the ingress rules and taken out configuration packets. A request
travels with the word that held its packet's last byte; the word may carry
no segments. cfg_rsp beats are not flow controlled, since the responder has
room for one whole response and only one request is outstanding.

Pin order
---------

At both levels, each port's data pins are placed bit plane first: bit b of
byte j of port p lies at position 64b + j of that port's data pins, west to
east. The MAC cluster and the packet buffer place their pins the same way.

Scan
----

Every register is a scan flop without asynchronous reset. A tile has four
chains (scan_in[3:0] to scan_out[3:0]) of equal length. The top has 32
chains: chain 4p+c runs from scan_in[4p+c] through chain c of tile p, a
quarter of port p's egress and responder registers, and a quarter of port
p's ingress staging and extractor registers, to scan_out[4p+c]. The top's
shared registers are spread over the chains, and no chain ends on a
synchronizer's first stage. In shift mode the chains shift on scan_clk with scan_en high.
Scan flops of ASAP7 have an inverting output, so a chain may invert its data:
the hand-off file states the polarity of each chain.
