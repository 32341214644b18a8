Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete case.
A second round of cases was read against the plan later and is listed after
the first. The last column names the test or run that covers the finding;
where that test does not exist yet or has not passed, the column says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 26 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With byte lanes west to east across an 84 um tile, the stride 16, 32
       and 64 shifter stages of four slots need about 6,000 nets across the
       tile's middle, against about 4,400 horizontal M4 and M6 tracks.
     - blocks a target
     - The tile is laid out as eight bit-plane columns, and data pins are
       placed bit plane first at both levels, so that no byte shift leaves
       its column.
     - Tile placement (r02): no global-route overflow, and the congestion
       map shows the eight columns; pin order held by the floorplan check
       in CI.
   * - 2
     - A virus at -47 cannot reach 6,400 Gb/s, because 76 input bytes give 77
       output bytes.
     - blocks a target
     - The virus uses the requirement's largest deltas, +48 and -48, and
       egress_gbps counts segment bytes.
     - Bench run test=virus, goal bench_egress_gbps of at least 6400.
   * - 3
     - With two slots, the 11 of every 19 virus words that carry three
       segments take two cycles, about 4,100 Gb/s.
     - blocks a target
     - SLOTS is 3 or 4, whichever synthesizes nearer 38,000 cells.
     - First synthesis at both values (r01); virus run at SLOTS = 4.
   * - 4
     - The latency count missed removals that span words and waits behind
       growth (a 100-byte packet at -48 from byte 62 with idle cycles reached
       12; three words of 28-byte packets at +48 reached 13 with ing_ready
       high).
     - blocks a target
     - Latency counts from the first kept byte, only while both readys are
       high; every front stall lowers ing_ready.
     - Bench run test=directed; every run prints latency_cycles; goal
       bench_max_latency_cycles of at most 11 (longest seen: 9, r10). The
       ingress staging also lowers ing_ready after every cycle in which the
       tile's in_ready is low.
   * - 5
     - A configuration write took effect by cycle rather than by stream
       order, so one egress stall changed whether packet A was grown.
     - breaks function
     - The request travels with its word and is carried out when that word
       is decoded, so writes and reads take effect in stream order.
     - Bench run test=config, with and without egress stalls, checked by the
       reference model.
   * - 6
     - Four read requests in one word under saturated egress lost three
       responses.
     - breaks function
     - One request per port is outstanding; the extractor holds the next
       configuration packet until the response has left.
     - Bench run test=config (four requests in one word under saturated
       egress).
   * - 7
     - A fill of 30 bytes holding three packet pieces, then a four-segment
       word, would put five segments into one output word.
     - breaks function
     - The fill recurrence keeps the output word's segment count, and a slot
       that would open a fifth segment starts the next word.
     - Bench run test=directed; every egress word is checked for at most four
       segments.
   * - 8
     - Registers behind the stall clock gates were never reset while
       out_ready was low, and emitted a pre-reset word after release.
     - breaks function
     - The reset opens every clock gate.
     - Bench run test=reset (reset with egress stalled, access in the first
       cycle after release); the four-state reset check of both final
       netlists from X (r08) and sign-off's gate-level bench runs of the tile
       (r10).
   * - 9
     - The fill stage could not know the removal carried into the next word
       without adding it to its own loop (about 120 to 200 ps at SS).
     - costs margin
     - The decoder computes the carried removal as its own recurrence.
     - Placed timing at SS (r02): the worst tile path, decoder sums into the
       fill stage's limit, meets with 21 ps.
   * - 10
     - A 10 um south band is 82% full with staging registers alone.
     - costs margin
     - Bands are sized from the top's measured cell area at the tiles'
       utilization.
     - First top placement (r02): bands of 15.7 and 14.9 um, each 62%
       filled.
   * - 11
     - The per-stage budget was stated as 530 ps; with an LVT scan flop's
       clock-to-output of about 84 ps it is about 480 ps.
     - costs margin
     - Figure corrected in the plan.
     - Placed timing at SS (r02).
   * - 12
     - The sign-off cell figures are twice the plan (76,000 and 60,000), so
       the size check allows 114,000 cells in a tile, more than sign-off fits
       on one machine.
     - costs margin
     - None. The figure is a ceiling; the real size is set by SLOTS at the
       first synthesis.
     - First synthesis (r01): 38,717 cells in the tile.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 26 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - Word 0 holds configuration A and the first 48 bytes of packet P; word
       1 holds P's last 20 bytes and configuration B. Holding all of word 1
       for A's response also holds P's end, and the responder waits for a
       packet end, so the port hangs. Two configuration packets in one word
       hang the same way.
     - breaks function
     - The extractor sends the segments ahead of a held configuration packet
       at once, and holds only that packet and what follows it.
     - Bench run test=config (both cases); test=limits covers a
       configuration packet that cuts an open packet.
   * - 14
     - A 6-bit fill cannot hold a full residue word. With the virus started
       by an IPv6 packet the fill reaches 60 before a 68-byte word, and 64
       bytes would be lost; limiting the window to 127 bytes instead drops
       the virus to about 5,527 Gb/s.
     - breaks function
     - The fill is 7 bits, from 0 to 64.
     - Bench runs test=virus in both packet orders.
   * - 15
     - The virus need not toggle the shifters: removed bytes could be masked
       before the shifter and unused slots gated, so IR drop would be signed
       off on less current than ordinary long packets draw.
     - blocks a target
     - Every slot rotates the whole unmasked word every cycle, used or not;
       bytes are masked only in the merger.
     - Shifter toggle activity in the virus run's power figures, and the
       lane toggle check in CI (make check-lane-toggle), which requires
       every bit of both shifter stage registers of every slot in every
       tile to toggle at every edge of 200 virus cycles of the RTL.
   * - 16
     - Nothing said what becomes of the rest of a packet cut by a reset: its
       continuation could leave as an end without a start, or the second half
       of a configuration packet as user data.
     - breaks function
     - After reset each port drops segments until its first start of packet.
       An egress packet open at the reset gets no end, and the packet buffer
       discards it.
     - Bench run test=reset (a packet cut by the reset, continued after it).

Responses behind cut packets
----------------------------

A review of the change that lets a response leave behind any packet that a
start has cut found these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 26 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The released top can lock a port. With P1 open, the next word holds
       P1's tail without an end, P2 removed whole (20 bytes at -48), read C0
       and the start of C1. P2's end clears the extractor's record that the
       tile's stream is open, so the drain count never runs. P1 never ends on
       the egress, C1 is held and the response is never taken, so the port
       hangs until reset.
     - breaks function
     - Behind any cut packet the response leaves after 32 idle cycles. The
       tile keeps, in stream order, whether its stream stands inside a
       packet that a start has cut, and counts the idle cycles itself.
     - Bench run test=config, held configuration packets behind cut packets
       (the second request in the same and in the next word, data behind
       it), with the cut in every slot and across a word boundary; test=reset
       repeats the case around a reset.
   * - E2
     - The new rule has two edge cases. A kept cutting packet can pause
       mid-packet, and a response inserted inside it would be wrong. Traffic
       can stop inside a cutting packet whose bytes so far are removed, and
       waiting for the ingress to close would hang.
     - breaks function
     - Both cases are required, with the cut in every slot and across a
       word boundary. The model predicts where each response goes.
     - Bench run test=config, a read behind a cut packet whose cutting
       packet pauses, and one whose cutting packet's bytes so far are all
       removed.
   * - E3
     - Incremental routing moves neighbouring wires and clock trunks. A moved
       trunk changes the clock arrival at registers that the change does not
       touch, while hold at FF has 1.6 ps.
     - costs margin
     - The repair is built by a new layout run of both levels rather than as
       an incremental change of the released databases, and both levels get
       their whole sign-off.
     - Release runs r23 and r25, whole sign-off of both levels.
   * - E4
     - A register that a patch drops still drives the next scan flop, so
       equivalence in functional mode does not see it.
     - costs margin
     - Scan insertion and stitching run on the new netlist in the new run,
       so no dropped register stays in a chain.
     - Chain files and scan shift simulation of the layouts of r23 and r25.

Response gap at the end of the drain
------------------------------------

A review of the change that moved the drain count behind a cut packet into
the tile found these cases. Each was run in a testbench of its own on port 0
of hrn_top.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 26 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - D is cut by a packet removed whole, and after 32 idle cycles E (30
       bytes) arrives with F behind it. The responder raises rsp_gap_req in
       the cycle in which the count reaches 32 and E reaches the decoder.
       The response leaves behind the cut in that cycle, but the fill stage
       sees the request a cycle later, with the count already reset, and
       closes E's word for a response that has left (with a 64-byte E it
       leaves a free cycle instead).
     - breaks function
     - The record that the response left in a drained cycle is set from the
       responder's request, not from the fill stage's registered copy.
     - Bench run test=directed, drain-end rounds (the meeting at D of 228
       words and a pause of 36 cycles); they fail on the RTL before the
       fix.
   * - G2
     - The Ordering text said that kept bytes which reach the tile end the
       count, but the count can still reach 32 in the second cycle after
       the tile takes them.
     - wrong document
     - Ordering states the two cycles. The design is unchanged.
     - Text only; the bench measures the 32 to 34 cycles at the egress.
