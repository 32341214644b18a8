r13: scan chains that start at the tiles
========================================

Sign-off's equiv and rtl checks of the top failed on one item each in r10
(whole run of 29cb98f)::

  FAIL  equiv        5 of 6 items passed
        fail macros: 32 of 5928 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
  FAIL  rtl          5 of 6 items passed

The RTL wires scan_in[4p+c] of the top to scan_in[c] of ``u_tile<p>``.
Stitching put a quarter of port p's ingress registers ahead of each tile
chain, so in the final netlist every tile scan_in pin was driven by a top
flop's QN instead of the port. [[inserted]] names ports only and cannot
exempt the 32 macro pins, so both items were pending as 'tool:' rows.

Fix
---

The chain order is free, so the chains were turned round. Chain 4p+c now
runs from scan_in[4p+c] straight into chain c of ``u_tile<p>``, then
through a quarter of port p's egress and responder flops (north to south in
the south band), then through a quarter of its ingress and extractor flops
(south to north in the north band) to scan_out[4p+c]. The chain now ends in
the north band, so scan_out[4p+c] moved from the south edge to the north
edge, one data pin east of scan_in[4p+c] and over the same quarter of tile
p. The ten shared reset flops, which opened the chains with the nearest
scan_in pins before, now open the ingress part of the chains with the
nearest scan_out pins, so that no chain ends on the synchronizer's first
stage.

The floorplan check now expects the top's scan_out pins on the north edge,
checks that both scan pins of chain 4p+c lie over tile p, and checks that
scan_in[4p+c] reaches chain c of ``u_tile<p>`` first. The tracer of the
chain files fails a top chain that does not start with its tile chain.
[[inserted]] keeps scan_out only, since stitching no longer rewires
scan_in.

Results
-------

The top was rebuilt from its floorplan (``make handoff-top CPUS=4-5
THREADS=2``, 9 to 13 minutes) on the tile of r10. Runs on that layout:

``signoff run signoff/hrn_top.toml -j 1 --only equiv,rtl --out
build/so-r13-equiv-rtl``::

  PASS  equiv        6 of 6 items passed, 96 s
        note: compared only with scan_en = 0, test_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
  PASS  rtl          6 of 6 items passed, 137 s

The macros item of both reads 5928 of 5928 macro inputs proved equal, and
both checks noted that nothing fails under the two 'tool:' rows, which were
removed from signoff/pending.

``make check-floorplan-top``: CHECK PASS, with::

  pass  scan_pin_columns  scan_in and scan_out of chain 4p+c over tile p; outside:
  pass  chain_heads  scan_in[4p+c] reaches chain c of u_tile<p> first, as the RTL ties them;
  pass  chain_balance  lengths 3196 to 3200 flops, spread 0.1% (limit 5%)

``make scan-chains-top check-scan-top`` on the hand-off netlist: 32 chains
of 3,196 to 3,200 flops (0.12%), each starting with its tile chain, then
433 or 434 egress and responder flops and 365 to 367 ingress and extractor
flops. ``u_reset_sync.first_stage`` is at position 2,834 of the 3,200 of
chain 15. The shift simulation passed (CHECK PASS, 10 to 12 s). The tile's
chain file and shift simulation passed unchanged (2,398 to 2,399 flops).

The new checks were each seen to fail on the layout and netlist of the
previous order: the floorplan check gave ``FAIL pin_sides`` (scan_out on
the south edge) and ``FAIL chain_heads`` (``chain 0 starts at flop
g_port[0].u_ingress.skid_word[386]$_DFF_P_``), the tracer gave ``CHAINS
FAIL: chain 0: starts with flop 1 0
g_port[0].u_ingress.skid_word[386]$_DFF_P_, not with u_tile0 chain 0``, and
a copy of that layout with scan_out[0] moved to x = 200 um gave ``FAIL
scan_pin_columns ... outside: {scan_out[0]}``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 top (29cb98f)
     - r13
   * - equiv, rtl (macros item)
     - fail, 32 of 5928 inputs differ
     - pass, 5928 of 5928
   * - Chain lengths
     - 3,196 to 3,200 (0.12%)
     - 3,196 to 3,200 (0.12%)
   * - First element of chain 4p+c
     - ingress flop
     - chain c of u_tile<p>
   * - scan_out pins
     - south edge
     - north edge
   * - Routed WNS at SS, hold WNS at FF (flow, func)
     - +18.3, +1.9 ps
     - +12.5, +2.2 ps
   * - Hold cells of the top
     - 11,926, 6.50% of own area
     - 15,761, 8.31% of own area

Hold cells
----------

The new layout needs 3,835 more hold cells, and ``make check-cells-top``
fails with ``FAIL hold_buffers_hrn_top: hold cells 8.31% of the top's own
cell area against under 7%``. The SI pin of the kit's scan flop has a hold
check without a condition, so the func-mode repair also pads chain
neighbours. Of the repair's buffer chains, those that end only at SI pins
rose from 1,444 of 8,753 (r10) to 4,004 of 12,296, among them 1,559 in the
ingress part against 68 before.

Two other orders were tried, each through the whole top flow with nothing
else changed:

.. list-table::
   :header-rows: 1

   * - Order of the top's part
     - Clock mean at CTS (SS)
     - Global route WNS, repaired
     - Global route hold TNS
     - Hold cells
   * - r13: ingress south to north, reset flops at its head
     - 515.9 ps
     - -59.1, +17.7 ps
     - -637 ns
     - 15,761 (8.31%)
   * - ingress north to south, reset flops at its head
     - 553.2 ps
     - -81.8, -81.8 ps
     - -229 ns
     - not routed
   * - ingress north to south, reset flops in location order
     - 456.0 ps
     - -48.2, +11.3 ps
     - -479 ns
     - 16,100 (8.40%)

The second order stopped at the route stage's gate, on rst_n to
``u_reset_sync.first_stage``. That path is bounded by a maximum delay
counted from the port's input delay, which counts from the mean clock
arrival (678.8 ps at global route), and its tree came out 37 ps longer at CTS.
The third order routed (+14.9 ps, hold +2.5 ps) with no fewer hold cells.
The direction of the chains therefore does not explain the rise, and the
order of r13 was kept. The hold cells are left to the hold work at the
top's ports.

Timing
------

``signoff run signoff/hrn_top.toml -j 1 --only structure,slack --out
build/so-r13-slack`` (46 minutes on two cores)::

  PASS  structure    6 of 6 items passed, 76 s
  OPEN  slack        33 of 36 items passed, 2716 s
        fail hold/func/FF: -0.003783 ns (at least 0), ing_data[590] to g_port[1].u_ingress.skid_word[78]$_DFF_P_/D; 143 of 56515 endpoints miss
        fail hold/shift/SS: -0.004029 ns (at least 0), egr_ready[5] to g_port[5].u_extractor.outstanding$_DFF_P_/D; 1 of 56515 endpoints miss
        fail hold/shift/FF: -0.004796 ns (at least 0), ing_data[590] to g_port[1].u_ingress.skid_word[78]$_DFF_P_/D; 243 of 56515 endpoints miss

Setup slack is +12.2 ps at SS (r10: +7.5 ps). Every hold miss is at an
ingress data input or at egr_ready, under the pending row of the top's
slack, and fewer than in r10 (func FF -6.7 ps at 470 endpoints, shift FF
-8.4 ps at 868). The miss at shift SS is new. No scan path misses: the
ports into the tiles' scan_in pins hold by +2.7 ps or more (scan_in[26] to
``u_tile6/scan_in[2]``, shift FF), and the SI pins by +0.2 ps or more
(func FF).

Not run
-------

- No whole sign-off. Of the top's checks only equiv, rtl, structure and
  slack were run on this layout.
- The fault trial of the scan shift check was not repeated on the new
  netlists.
- The hold cells of the top miss the 7% goal (open, above).
