r24: response gap at the end of the drain, and the release run
==============================================================

Release 1.4 broke the rule of the response gap when the gap's packet end
reached the tile just as the tile's output had been idle for about 28
cycles, with the response waiting behind a cut packet. Data was never lost,
but a word was closed for the request without its free cycle and a second
word was closed later, or the gap passed over the packet end and closed a
later word. The fault was repaired at its cause in the tile, the bench
gained tests that fail on the release 1.4 RTL (8d61e5a) and pass on the
repaired RTL, and both levels were laid out anew from a clean checkout and
signed off in one ``make signoff`` (commit e81b236).

Cause
-----

In release 1.4 the fill stage (S3) stopped every gap once a count of idle
output cycles in the tile reached 28 (``gap_mode = gap_request & ~gap_done &
~idle_long``). The count sat three stages after the fill stage and was
applied in every cycle, whether or not the response could still leave
behind the cut. With the packet end in the fill stage while the count stood
at 26 or 27, the stage blocked the next packet (the closure), but the free
cycle needs ``fill_zero`` a cycle later, by which time ``idle_long`` had
risen and the gap had ended: the closure stood without its free cycle. With
the end a cycle or more later, no closure was made at all, although the
kept bytes of that packet had already ended the count behind the cut in the
egress staging. The gap then started again only at the next packet end.

Repair
------

The drain count behind a cut packet moved from the egress staging into the
tile, so that the fill stage decides on the same count that releases the
response. It runs while the output is idle with out_ready high and the
stream stands inside a packet that a start has cut, as the decoder's record
(``tail_cut``) or the extractor's (the new tile input ``in_cut``) reports,
and it marks the 32nd cycle (``drained``). The fill stage starts no closure
in a drained cycle or after the response has left in one (``drain_took``).
Once a closure has started (``gap_pending``) it is finished whatever the
count does, and the drained cycle is not marked until the request ends. The
tile marks both kinds of cycle on ``out_gap``, and once the gap is
requested the egress staging takes the response only there. The tile's
``out_cut`` output is gone. ``in_cut`` is placed on the north edge and
constrained with the other ingress ports at 55% of the period.

Tests
-----

The bench gained the issue's case in ``test=directed``: 16 rounds on every
port with C1's read, D cut by E (62 bytes at -48, its first 12 removed),
``egr_ready`` low from cycle 4 to 330 and from 332 to 430, and the word with
E's end in every cycle from 351 to 366. E starts in slots 0 to 3, or alone
after a cut at a word boundary, so that every port meets every cycle and
every cycle every shape. The response must leave behind the cut ahead of E,
or in the free cycle directly after E's closed word. ``test=random`` gained
24 rounds a port of random gap cases behind cut packets (packets removed
whole, reads, ingress pauses, egress stalls of about 290 to 400 cycles, some
overlapping). Every run gained the closure check: two consecutive egress
data words that carry bytes of one ingress word, with a short word or a free
cycle between them, must have the response between them.

On the release 1.4 RTL (8d61e5a), ``directed`` and ``random`` at seeds 1 to
3 fail (38, 30, 31 and 33 errors); the other eight runs pass. The first
lines::

   ERROR port 4 edge 1448: data follows the word of edge 1446 (14 bytes), closed inside the ingress word of edge 1369, without the response
   ERROR port 4: gap behind a cut packet, round 0, shape 4, C1's word at edge 1015, E's end in cycle 355: the response to C1 left after the end of packet 210, not behind cut packet 207 ahead of E nor directly after E's end (packet 208)
   ERROR port 5: gap behind a cut packet, round 0, shape 1, C1's word at edge 1015, E's end in cycle 356: the response to C1 left after the end of packet 209, not behind cut packet 206 ahead of E nor directly after E's end (packet 207)
   ERROR port 0: random gap case, round 0, C1's word at edge 912, E's end in cycle 370: the response to C1 left after the end of packet 267, not behind cut packet 265 ahead of E nor directly after E's end (packet 266)            (random, seed 1)
   ERROR port 0 edge 1911: data follows the word of edge 1910 (5 bytes), closed inside the ingress word of edge 1863, without the response            (random, seed 2)
   ERROR port 1: random gap case, round 4, C1's word at edge 2850, E's end in cycle 380: the response left 5 edges after E's closed word, not in the free cycle after it            (random, seed 3)

On the repaired RTL all twelve runs pass, and ``random`` at seeds 1 to 3
also passes on tiles built with three slots (``make check-bench-slots3``,
new). The slowest runs in the project's simulator took 13.9 s (packing),
13.7 s (random, seed 2) and 12.6 s (directed), against 40 s; the most edges,
12,836 (random, seed 3), against the bench's 30,000.

Review of the repair
--------------------

A review of the first repair (8af7d52) found one more case, run in a
testbench of its own: with the responder's request rising in the very cycle
in which the drain count reached its 32nd cycle and E's kept bytes reached
the decoder, the response left behind the cut, but the fill stage saw the
request a cycle later with the count already reset and closed E's word (or
left a free cycle) for a response that had left. The record of a drained
response (``drain_took``) is now set from the responder's request itself
(1311786). In a sweep of 84 cases around the meeting (D of 227 to 231 words
and 300, pauses of 33 to 40 cycles, E of 30 and 64 bytes) the first repair
gave one closure and one free cycle without a response, and the second none.
The bench's drain-end rounds in ``test=directed`` hit the meeting at D of 228
words and a pause of 36 cycles and fail on 8af7d52::

   ERROR port 3 edge 9292: data follows the word of edge 9291 (30 bytes), closed after the response had left
   ERROR port 3 edge 11715: data follows a free cycle at edge 11714 with egr_ready high, after the response had left

Three mutants of the new logic that survived the bench before these rounds
are killed by them: the fill stage's gap closure without the record of a
drained response, a drain count that also runs with out_ready low, and a gap
closure started inside an open packet (review table, G1 and G2).

Layout trials
-------------

A clean clone of 8af7d52 went through the tile's flow and the start of its
sign-off: the crossings item found ``in_cut`` unconstrained (an unlisted
asynchronous input to ``drain_count``), since the ingress group of the
tile's constraints named its ports one by one. ``in_cut`` joined that group
at 55% of the period (62a99d2), and a clean clone of 62a99d2 then gave:

- tile: SIGNOFF PASS (26 passed; the lock item found no lock to compare in
  that clone), setup +10.4 ps, hold +3.57 ps, 79.1 mW;
- top: flow setup +16.4 ps and hold +6.6 ps; its sign-off passed slack,
  electrical, corners, ir (1.64% and 1.79%), power, routing, gatesim and
  lvs before it was stopped for the release run;
- own checks on the same build: scan and reset of both levels, floorplan
  and cell mix passed, except the top's hold cells at 9.50% of its own cell
  area against under 7%.

The first release run (a clean clone of 1e02791, 08:52) ended its top's flow
with 16,133 hold cells, 8.66%. On that run's final database, timed at FF in
both modes, the egress registers' D pins kept 30 to 60 ps of hold slack
and 13,000 of the hold cells had 15 ps or more at their outputs. The route
stage pads hold before the align stage moves the tiles' clocks to the top's
mean (the tiles' registers stood 17 to 28 ps before the top's at that stage
in that run), and the ECO stage took hold buffers off the slowest paths at
SS only. The ECO now takes out every hold buffer whose removal leaves the
worst hold path through it the margin and 1 ps more in every fast and typical
scene, and then pads the ends that miss again (c351256). On the same aligned
database that removed 5,960 buffers and added 58 back: 10,231 hold cells,
5.98%, flow hold +1.0 ps (before +1.8) and setup +2.3 ps (before +2.4). That
run was stopped, and so was a clean run of c351256 after 15 minutes, to take
in the bench's drain-end rounds; the release run began from a clean clone of
the final commit.

Release run
-----------

A clean clone of e81b236, with build/ an empty folder, ran ``make signoff
THREADS=8 CPUS=0-7`` from 09:43:34 for 10,084 s, exit status 2: both levels
are SIGNOFF PASS, and every own check passed except flat timing. CI's other
steps (routed checks, early checks of both placed levels, lane toggle, the
bench at three slots, equivalence of both final netlists) ran on the same
build on CPUs 0 to 6 during the top's sign-off, all passing.

.. code-block:: text

   SIGNOFF PASS hrn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=38694 cell_area_um2=7249.5 power_mw=77.606 setup_slack_ns=0.004053 hold_slack_ns=0.003552
   SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=74461 cell_area_um2=15794 power_mw=755.15 setup_slack_ns=0.002814 hold_slack_ns=0.000875
   pass hold_buffers_hrn_top: hold cells 5.98% of the top's own cell area against under 7%
   flat func fast: setup wns 164.04 tns 0.00 (0 endpoints), hold wns -1.09 tns -4.44 (12 endpoints)
   flat shift fast: setup wns 2785.12 tns 0.00 (0 endpoints), hold wns -1.80 tns -19.48 (34 endpoints)
   FAIL flat_timing: missed and not listed in the pending file
   ir_scaled VDD: tile 0.672% + top 1.924% = 2.596% at x1.25 virus power against 3%
   ir_scaled VSS: tile 0.736% + top 2.196% = 2.932% at x1.25 virus power against 3%
   handoff sdc PASS: 8 files, tolerance 0.01 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (release 1.4)
     - r24
   * - Sign-off setup at SS, tile / top
     - +4.6 / +10.7 ps
     - +4.1 / +2.8 ps
   * - Sign-off hold at FF, tile / top
     - +0.16 / +0.9 ps
     - +3.6 / +0.9 ps
   * - Flat hold at FF, func / shift
     - +0.16 / +0.16 ps
     - -1.09 / -1.80 ps (missed)
   * - Drop at 1x, tile VDD / VSS
     - 0.478% / 0.530%
     - 0.54% / 0.59%
   * - Drop at 1x, top VDD / VSS
     - 1.632% / 1.785%
     - 1.54% / 1.76%
   * - Sum at 1.25x, VDD / VSS
     - 2.637% / 2.894%
     - 2.596% / 2.932%
   * - Hold cells, tile / top
     - 2.85% / 6.31%
     - 2.20% / 5.98%
   * - Virus power, tile / block
     - 79.0 / 766.9 mW
     - 77.6 / 755.2 mW

What failed or went unchecked
-----------------------------

Flat hold at FF misses by 1.09 ps (func, 12 ends) and 1.80 ps (shift, 34
ends), so the layout does not meet every own check and the repair is not
signed off as a release. The hold buffer removal of c351256 is the likely
cause, since its room check times the top with the tiles' Liberty views;
the missing ends were not traced before the stop. Sign-off's mutant
survivors: at the tile the r15 survivors 90, 95 and the fill stage's
``~fill_zero`` stuck at 1 (argued without effect in r15); at the top the
r15 survivor 25 and ``out_valid`` stuck at 0 in ``drained`` (argued: the
count reaches 31 only with the output idle, and a word reaching the output
has reset it, not shown by a test). Layout pictures were not regenerated.
