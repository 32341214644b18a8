r23: repairs of the configuration path and the stall counter, and the release run
=================================================================================

Three faults of the release 1.3 RTL were shown at the ports of hrn_top: a
port that hangs when a held configuration packet waits behind a packet that
a wholly removed packet cut, a response that never leaves under egress
backpressure once its gap is requested, and a stall counter that misses
whole stalls. Each was repaired at its cause, the bench gained tests that
fail on the release 1.3 RTL (9b04aa9) and pass on the repaired RTL, and both
levels were laid out anew from a clean checkout and signed off in one
``make signoff`` (commit 8d61e5a). The hand-off gained stand-alone
constraints for each level, mode and corner.

The repairs change both levels' netlists, so the release databases were not
patched: the new run rebuilds both levels from synthesis, and scan insertion
and stitching run on the new netlists.

Responses behind cut packets
----------------------------

The extractor told the egress staging that the tile's stream stood inside a
cut packet (``held_cut``) only while its record of the last segment sent to
the tile had no end. A packet removed whole (delta -48 on 10 bytes) that cuts
the open packet D ends on the ingress, which cleared that record, but leaves
no trace on the egress, which still stood inside D. The 32-cycle drain count
never ran, a second request (C2) stayed held, and the port hung until reset.
The bench's new cases in ``test=config`` on the release 1.3 RTL, all eight
ports::

   ERROR port 0 edge 1733: no response 35 cycles after the last word of cut packet 292
   ERROR port 0 edge 2086: no response within 400 cycles with egr_ready high
   ERROR configuration packet held behind a cut packet, round 0: traffic not drained after 800 cycles, every port reset

The tile's segment decoder knows, in stream order, which segments keep
bytes. It now keeps whether the output stream stands inside a packet that a
start has cut: a start without kept bytes after the last kept segment, which
left its packet open. The tile reports this on a new output (``out_cut``),
and the egress staging runs its drain count when the extractor or the tile
reports a cut. On the repaired RTL every response behind a cut packet left
exactly 32 cycles after the last egress data word (five cases a port in
``test=config``, one in ``test=reset``). The specification's Ordering
section now states the rule and this bound, for every cut.

Response gap under backpressure
-------------------------------

The tile makes the gap's free cycle in S3, three stages ahead of the egress
staging, which took the response only with egr_ready high or its output
register empty. Under the pattern 1, 0, 0 the free cycle came while the
register was held, and no other came. The response could also leave in a
free cycle between packets after the tile had closed a word for it, so a
closed word and an empty cycle followed with no response due. On the
release 1.3 RTL (``test=backpressure``)::

   ERROR port 0 edge 1217: data word after the word closed for a response gap
   ERROR port 0: the response left with 0 data words behind it, not while traffic continued
   ERROR port 6 edge 2675: word of 8 bytes in full traffic with no response due

The response now enters the egress staging as a tile word would, into the
skid entry when the output register is held; in the skid entry it is a flag,
since the responder's buffer keeps the bytes until the response has left.
The tile marks the free cycle (``out_gap``), and once the gap is requested
the response leaves only in that cycle, or behind a cut packet after the
drain count. So that a marked free cycle never reaches the egress staging
after a drained response has left, the tile starts no gap once it has been
idle for 28 cycles (its own count of the cycles the egress staging counts).

Stall counter
-------------

``stall_cycles`` counted ``out_valid & ~out_ready``. With a bubble in the
output register as out_ready fell, nothing was counted. The first repair
counted out_ready low while any stage held a word, which the bench's stall
test still failed at two offsets, since the egress staging takes the bubble
as egr_ready falls and out_ready then falls a cycle later::

   ERROR port 6: a stall of 40 cycles 6 edges after the idle ingress cycle added 0 to stall_cycles   (release 1.3)
   ERROR port 7: a stall of 40 cycles 7 edges after the idle ingress cycle added 39 to stall_cycles  (first repair, 0d1112b)

The egress staging now registers egr_ready low (the tile's new ``egr_stall``
input), and the tile counts the cycles in which it was low while any stage
held a word or residue bytes. Every offset from 0 to 23 then adds 40.

Layout trials
-------------

A flow and the tile's whole sign-off on the first repaired RTL (0d1112b) set
the layout changes that went into the release run:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Change
     - After
   * - tile die 11,042 um2 (limit 11,000), top 119,893 um2 (limit 118,900)
     - both outlines were derived from the cell area at 62%, and the egress
       skid entry's 612-bit selector for the response added 356 um2 to the
       south band
     - outlines fixed as at RTL freeze (tile core 1607 sites by 450 rows, top
       bands 55 and 51 rows); the response in the skid entry is a flag
     - 88.938 x 123.660 um and 769.608 x 154.440 um, as in r22; tile at
       62.2% at the start of placement
   * - 82 scan enable pins at 374 ps against 320 ps (SS)
     - the regrouping after placement handed 81 sinks of the control strip
       to one leaf buffer
     - a sink goes to the nearest leaf that drives fewer than 32
     - electrical passed in the next trial
   * - VDD drop 4.27 mV, 0.610% against 0.6%
     - a leaf clock buffer and a row of inverters on one rail segment between
       two M5 straps
     - clock buffers keep 12 sites clear on either side
     - 3.77 mV (VDD), 3.53 mV (VSS)
   * - tile routed at -7.4 ps (s1 to the decoder's sums)
     - the padding's legalization came after the clock tree stage's repairs
       and moved repaired cells (stage at -62.4 ps)
     - legalize with the padding before the repairs
     - routed +3.8 ps, hold +4.1 ps in the flow

The ECO's slew repair of the tile also traces the scan enable's nets from
the port, as the top's does; in the trial that made no difference, since the
overloaded net was a leaf net that it already covered.

A release run of 107eb71 (before the last stall counter change) gave SIGNOFF
PASS for the tile (27 passed) and passed slack, electrical, corners, rtl and
coverage at the top before it was stopped for the stall counter repair.

Release run
-----------

A clean clone of 8d61e5a, with build/ an empty folder, ran ``make signoff
THREADS=8 CPUS=0-7`` from 03:18:39 to 05:40:14 (2 h 22 min), exit status 0.
The tile's sign-off ran 03:22 to 03:39 beside the top's flow, the top's
sign-off 03:39 to about 05:35, its timing audit taking both modes side by
side from 03:46. During the top's sign-off, CI's other steps (routed checks,
early checks of both placed levels, lane toggle, equivalence of both final
netlists) ran on the same build on CPUs 0 to 6, all passing; the first
attempt of ``make handoff-sdc`` there stopped on the tile's new port
(``136 ports in no group: egr_stall``), and the port group of cd5982c was
copied into the run's checkout, after which the hand-off constraints were
written and checked on the same build before the run reached its own checks.

.. code-block:: text

   SIGNOFF PASS hrn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=38730 die_area_um2=10998 cell_area_um2=7283.3 power_mw=78.997 setup_slack_ns=0.004615 hold_slack_ns=0.000156
   PASS  ir   drop/VDD 0.47786 % (at most 0.6), 3.34 mV; drop/VSS 0.52986 % (at most 0.6), 3.71 mV

   PASS  exceptions   3 of 3 items passed, 7148 s
   PASS  sdc          21 of 21 items passed, 7157 s
   SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=74621 die_area_um2=1.1886e+05 power_mw=766.91 setup_slack_ns=0.010672 hold_slack_ns=0.000883
   PASS  ir   1.6316 % (at most 1.8), 11.4 mV at input5585; 1.7854 % (at most 1.8), 12.5 mV at u_tile4

Own checks, from the same log:

.. code-block:: text

   pass  chain_balance  lengths 2401 to 2402 flops, spread 0.0% (limit 5%)      (tile)
   pass  chain_balance  lengths 3200 to 3204 flops, spread 0.1% (limit 5%)      (top)
   pass slvt_share_hrn_tile: 12.04% of cells SLVT against at most 28%
   pass hold_buffers_hrn_tile: hold cells 2.85% of cell area against under 7%
   pass slvt_share_hrn_top: 4.78% of cells SLVT against at most 28%
   pass hold_buffers_hrn_top: hold cells 6.31% of the top's own cell area against under 7%
   flat func slow: setup wns 11.49 tns 0.00 (0 endpoints), hold wns 4.17 tns 0.00 (0 endpoints)
   flat func fast: setup wns 147.36 tns 0.00 (0 endpoints), hold wns 0.16 tns 0.00 (0 endpoints)
   flat shift fast: setup wns 2769.10 tns 0.00 (0 endpoints), hold wns 0.16 tns 0.00 (0 endpoints)
   skew func slow: worst tile u_tile1 39.54 ps (limit 60), block 72.52 ps (limit 120)
   ir_scaled VDD: tile 0.597% + top 2.039% = 2.637% at x1.25 virus power against 3%
   ir_scaled VSS: tile 0.662% + top 2.232% = 2.894% at x1.25 virus power against 3%
   handoff sdc PASS: 8 files, tolerance 0.01 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.3)
     - r23 (release 1.4)
   * - Sign-off setup at SS, tile / top
     - +12.6 / +13.7 ps
     - +4.6 / +10.7 ps
   * - Sign-off hold at FF, tile / top
     - +2.0 / +1.6 ps
     - +0.16 / +0.9 ps
   * - Flat hold at FF, func / shift
     - +1.99 / +1.64 ps
     - +0.16 / +0.16 ps
   * - Drop at 1x, tile VDD / VSS
     - 0.558% / 0.500%
     - 0.478% / 0.530%
   * - Drop at 1x, top VDD / VSS
     - 1.652% / 1.691%
     - 1.632% / 1.785%
   * - Sum at 1.25x, VDD / VSS
     - 2.763% / 2.739%
     - 2.637% / 2.894%
   * - Virus power, tile / block
     - 74.6 / 732.2 mW
     - 79.0 / 766.9 mW
   * - Tile wire length
     - 415,193 um
     - 471,864 um
   * - Synthesized cells, tile / top
     - 38,717 / 74,408
     - 38,730 / 74,621
   * - Skew, tile / block (flat, SS)
     - 28.8 / 53.6 ps
     - 39.5 / 72.5 ps

The clock buffers' padding spread the tile (14% more wire, 5.8% more
power), which moved the top's VSS drop to within 0.015% of its share.
Hold at FF is met by less than a picosecond at both levels.

Mutants and what was not checked
--------------------------------

Sign-off's mutant survivors in the new logic: in the tile, the stall count's
residue flag stuck at 1, which a test added after the run kills (42e5ba3,
``signoff run --only mutants`` on the tile: survivors 90, 95 and 105 only,
those of r15); at the top, bit 0 of a tile's idle count stuck at 0 and an
end-of-packet bit of the extractor's record of the tile's stream stuck at 0.
No run asks for a gap while the egress stands drained inside a cut packet,
and the second is argued without effect at the ports (the tile's own cut
report covers the same cases), not shown by a test.

The bench cannot check the second form of the gap fault with short packets
throughout, since such traffic makes legitimate short words; it checks it
where short packets give way to full words (3 of 24 port-rounds caught the
fault on the release 1.3 RTL). Free egress cycles after a response are not
checked.

In shift mode, with scan_en high, the timer holds the clock gates'
unconditional rising clock arc off, so in the hand-off constraint sessions
the rising edge of scan_clk reaches 386 of the top's 25,594 registers and
12 of the tile's 9,606, and the shift of gated flops is not timed there. Whether
sign-off's own shift sessions see the same was not traced.
