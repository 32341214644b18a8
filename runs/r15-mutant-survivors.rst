r15: the survivors of sign-off's mutant draw
============================================

The last mutant runs of both levels, on the frozen RTL of f0a9128 and the
bench before this record, left eight mutants alive: three in the tile's draw
and five in the top's. Each was read against the RTL and the interface
specification, and either answered with a bench case or shown to change
nothing that the specification fixes. The RTL and the draw are unchanged.

Every mutant below was also rebuilt by hand in a copy of the RTL under
build/, once as its line reads and, where the line stands for several
unrolled compares, once for each of them. The copy puts each change into
the drawn instance only (tile 0 for the tile's draw, port 1, tile 2 or tile
4 for the top's) and selects it with a plusarg. The bench ran on it in
Verilator (the error lines below). The probes ran in the simulator, on
copies with the change in every instance.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - tile 90
     - hrn_ctrl.sv:31, the carry of the 48-bit counter sum stuck at 0, so a
       counter wraps instead of saturating
     - Left listed: not reachable in a run of bounded length
   * - tile 95
     - hrn_prefix_residue.sv:75, the constant end sum 0 read as -1 in
       past_lower[0]
     - No effect at the ports; the same constant read as +1 is killed by
       test=packing, exact-fill section
   * - tile 103
     - hrn_prefix_residue.sv:137, ~fill_zero stuck at 1 in jump_candidate
     - No effect at the ports
   * - top 25
     - hrn_cfg_extractor.sv:195, in_seg_eop[1] stuck at 0 in tile_open_next
       of port 1
     - Effect only where the specification now leaves the choice free
   * - top 103
     - hrn_cfg_responder.sv:35, the wait counter of port 1 reset to 8
       instead of 0
     - Killed by test=reset, third reset
   * - top 104
     - hrn_prefix_residue.sv:166, jump_candidate[2] stuck at 0 in the
       jump_gap_fit of tile 2
     - Killed by test=packing, jump-gaps section
   * - top 106
     - hrn_prefix_residue.sv:171, the gap-fit compare inverted in the
       jump_gap_fit of tile 4
     - Killed by test=packing, jump-gaps section

Counter saturation (tile 90)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant lets a counter wrap at 2^48 instead of holding all ones, which a
response would show. The fastest counter is bytes_in or bytes_out, which
gain at most 64 a cycle in sustained traffic, so 4.4 x 10^12 cycles are
needed, about 47 minutes of the block at 1.5625 GHz. The bench runs about
10^4 cycles a second, so a run would take over ten years. The counters have
no preset, the bench may not reach inside the design, and the scan chains
that could load them exist only in the netlist after the layout's scan
insertion, not in the RTL that the mutants run on. The specification
(Counters) states saturation, which the model follows, but no run reaches
it. The mutant stays listed as a long counter, which sign-off's bars allow.

The limit constant (tile 95)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

past_lower[0] compares the constant end sum 0 with lower_limit, the room
left in the lower window word, as signed 10-bit values. Synthesis narrows
the constant to one signed bit, so the mutant's inverted bit 0 reads as -1
(mutants/mutated.v of the tile's run: ``$signed(_02318_) > $signed(...)``
with ``_02318_ = 1'h0 ^ mutant``). The two compares differ only when
lower_limit is -1. No step makes lower_limit negative: it is 64 after a
reset, an unsigned room of 0 to 127 or 64 plus a word sum after a jump, the
limit less a word sum below it in an empty window, the room left in the
upper word after a placed word (the window check keeps it at 0 or more), or
a placed sum plus 64 inside a word. So the mutant has no effect at the ports.
The drawn mutant survives for this reason, and no test can catch it.

The neighbouring change, the constant read as +1, differs when lower_limit
is 0, which is reachable: a word that fills the window exactly leaves a
whole word as the residue. In the next cycle without placed segments the
design sets fill_zero and that change does not, so it places the next short
word in the lower word and sends it alone at once, where the design holds
it in the upper half for the word behind. That breaks the specification's
rule that a word is full except in three cases (Egress words), which the
bench checks as its short-word rule. The new exact-fill section of
test=packing holds a residue of 16 to 63 bytes, sends one 64-byte packet
whose delta fills the window exactly, then an idle cycle, a short word and
a word right behind it, 30 times a port. It catches that change::

  ERROR port 0 edge 2766: word of 23 bytes from the ingress word of edge 2758 alone, though the word of edge 2759 adds 26

In a copy of the RTL that prints any negative lower_limit, no tile showed
one in any of the twelve runs, and the drawn form (-1) gave port traces
equal to the design's in all of them.

The enable at fill 0 (tile 103)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A jump candidate also needs seen == 4 - seg_count, where seen counts the
new segments ahead of the candidate and is at most 3. Every step that sets
fill_zero sets seg_count to the pieces that reach past the lower word, and
none do: with the decoder's sums rising along the word, a stop at or before
the lower limit has no piece past it, and in the empty-window case a stop
on the lower word's end has placed no byte of the word yet. So fill_zero
implies seg_count = 0, the candidate condition fails whatever ~fill_zero
gives, and the term is redundant. Sign-off's own proof did not finish in its
minute. In all twelve runs, the per-cycle trace of every port (handshakes
and word markers, +trace=8) of the mutant equals the design's, and the data
bytes pass the model, so nothing at the ports differs. No test can catch
it, and no behaviour of the specification is involved.

The extractor's tile_open_next (top 25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tile_open follows the tile's input stream and feeds held_cut, which lets the
egress stage send a pending response behind a packet without end once the
tile has offered no word for 32 cycles. The mutant leaves tile_open high
after a tile word whose last segment, in slot 1, ends a packet. It differs
at the ports only when the egress stream is still open at that point, which
takes a data packet cut by a start whose packets, and the one in slot 1,
are all removed whole. A probe in the simulator built that case on every
port: the design answered a pending read after the next packet end, 215
edges after its word, and the mutant 32 cycles after the cut packet's last
word, 44 edges after it. Both keep the bench's rules. The specification
gave the 32-cycle rule only for a held configuration packet, while the
design already applies it to a packet cut by a configuration packet that is
not held, and the bench accepts it behind any cut packet. Section
Configuration, Ordering, now states that behind any other cut packet a
response may take such a cycle or wait for the next packet end. In all
twelve bench runs the mutant's port traces equal the design's. It remains
the top's one survivor.

The responder's wait counter (top 103)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

wait_count returns to 0 after every response, so only the first response
after a reset is affected: it asks for the gap after 248 cycles instead of
256. The specification sets the same 256-cycle wait for every response but
no time from a request to its complete response. The reset run therefore
ends with a third reset and the same read twice, each behind 40 words of one
64-byte packet and followed by 360 more, so that neither finds a free egress
cycle. Both responses must come equally many edges after their request
words. The design answers both after 278 edges; the mutant::

  ERROR port 1: the first read after a reset answered 270 edges after its word, the next 278

Gap first after a jump (top 104 and 106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both change jump_gap_fit, which lets a segment behind a jump issue its gap
first when its gap fits the next word and its bytes do not. Of the compares
that line 171 stands for, those past the target (k above it) were already
caught by test=packing in tile 4, so the survivors suppress gap-first
where it is due: for the jump's target itself, or for the segment after a
target at slot 2. The segment then goes whole a cycle later, and the words
are the same, unless the response gap request rises in that cycle. The
design has started the packet with its gap and closes the word after it.
The mutant has not, so it blocks the packet, leaves fill_zero clear with an
empty window and sends a valid egress word without segments before the
response.

No case of the specification's Egress words section allows a word without
bytes, so the monitor now fails it (the bench had accepted such a word if
its bytes were 0; the design never sent one in any run). The new jump-gaps
section of test=packing sends 15 reads, each behind 100 periods of two words
in which a segment that would be the fifth of its output word jumps and
issues its gap first, for targets at slots 0 to 3 and for the segment after
a target at slot 2, each read at three phases of the pattern. On the
mutants (104 at slot 2 in tile 2, then 106 at slots 0 to 3 in tile 4)::

  ERROR port 2 edge 9945: egress word without segments
  ERROR port 4 edge 8075: egress word without segments
  ERROR port 4 edge 9010: egress word without segments
  ERROR port 4 edge 9945: egress word without segments
  ERROR port 4 edge 10880: egress word without segments

The variant that suppresses gap-first for the segment after a target at
slot 2 sends no empty word: it only puts the response ahead of that packet
instead of behind it. Which packet a gap-requested response follows depends
on when the request came, which the ports do not show, and section Response
format now states it as left to the design. Sign-off caught its 104, so its
draw is the target's own compare.

Results
-------

``signoff run signoff/hrn_top.toml --only bench,mutants -j 2 --out
build/so-top-r15`` and the same for hrn_tile (``build/so-tile-r15``), on
CPUs 9 and 10, with the bench of this record::

  PASS  bench        16 of 16 items passed, 456 s
  PASS  mutants      2 of 2 items passed, 1378 s
        note: survivor 25 (all): rtl/hrn_cfg_extractor.sv:195: g_port[1].u_extractor.in_seg_eop[1] stuck at 0 in '~in_seg_eop[k]', in the logic of g_port[1].u_extractor.tile_open_next
  SIGNOFF PARTIAL hrn_top (not signed off): 2 passed; not run: ...

and for the tile::

  PASS  bench        15 of 15 items passed, 287 s
  PASS  mutants      2 of 2 items passed, 678 s
        note: survivor 90 (control): rtl/hrn_ctrl.sv:31: bit 48 of '{1'b0, count} + (COUNT_W+1)'(step)' stuck at 0 ...
        note: survivor 95 (control): rtl/hrn_prefix_residue.sv:75: bit 0 of a constant inverted in 'end_sum[c] > lower_limit' ...
        note: survivor 103 (control): rtl/hrn_prefix_residue.sv:137: '~fill_zero' stuck at 1 ...
  SIGNOFF PARTIAL hrn_tile (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - tile, all modules (26 of 30 needed)
     - 30 of 30
     - 30 of 30
   * - tile, control logic (14 of 20 needed)
     - 17 of 20
     - 17 of 20 (90, 95 and 103 left)
   * - top, all modules (26 of 30 needed)
     - 29 of 30 (one proved equivalent and replaced)
     - 29 of 30 (the same)
   * - top, control logic (14 of 20 needed)
     - 17 of 20
     - 20 of 20

The twelve bench runs on the design took 8.4 s before and 9.7 s after in
Verilator, one run at a time on one core (test=reset 0.13 to 0.58 s,
test=packing 3.4 to 4.9 s; runs vary by about 0.2 s). test=packing now ends
near edge 12,500 of its 30,000. All twelve runs also pass in the simulator,
which took 15 to 113 s a run.

Left: the tile's three survivors stay, 90 as a long counter and 95 and 103
without effect at the ports, and the top's 25, whose only effect is a
behaviour now stated free. The tile's score is unchanged; the top's control
draw went from 17 to 20 of 20. No proof was run for tile 95 or 103: the
arguments above, the equal port traces and, for 95, the lower limit watched
in every run stand for them.
