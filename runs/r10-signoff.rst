r10: RTL freeze, the top's hold cells, and whole sign-off of both levels
========================================================================

RTL freeze
----------

The RTL is frozen at commit f0a9128. Its last two changes came from runs:
the ingress staging now lowers ing_ready after the tile's in_ready is low,
as the specification's Throughput section states (a deviation seen in the
bench's latency figures, 10 and 11 cycles in test=packing and test=reset,
now 9), and the
egress word register takes the tile's word only while the port is out of
reset (found by the four-state reset check of r08). Coverage on that RTL is
100% of lines at both levels, and 99.58% (top) and 99.38% (tile) of
branches. The one branch left at each level is the saturation of a 48-bit
counter, which no short run reaches. The outline is fixed with it: die
769.6 x 154.2 um, tile 88.9 x 123.7 um. Later RTL changes need a reason from
a report, a review or a failing test.

Layouts
-------

The tile is the layout of r06, rebuilt from the same inputs with the same
figures (placed WNS +21.2 ps, routed +1.9 ps, hold +3.1 ps, no router DRC).

The top was rebuilt on the frozen RTL with commit 29cb98f, whose hold repair
takes only HB3xp67 and HB4xp67. At the fast corner they give 79 and 89 ps of
delay per um of width, against 54 for HB1xp67, and the top needs 60 to 70 ps
at each of its 4,900 ingress inputs.

.. list-table::
   :header-rows: 1

   * - Top, routed
     - r06 (81ffd60)
     - r10 (29cb98f)
   * - WNS at SS (ps)
     - +5.4
     - +18.3
   * - Hold WNS at FF (ps)
     - +2.0
     - +1.9
   * - Hold cells
     - 18,505
     - 11,926
   * - Hold cells, share of own cell area
     - 8.7%
     - 6.50%
   * - Router DRC
     - 0
     - 0

Tile sign-off
-------------

``make signoff-tile`` (``signoff run signoff/hrn_tile.toml --record``, 30
minutes on 8 cores) on that tile, with the bench of f0a9128::

  PASS  bench        15 of 15 items passed
  PASS  slack        30 of 30 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  OPEN  ir           1 of 2 items passed
        fail drop/VSS: 0.65643 % (at most 0.6), 4.59 mV at _55216_ (21.546, 86.4)
  PASS  mutants      2 of 2 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row hrn_tile:record: remove the row
  SIGNOFF FAIL hrn_tile (not signed off): 25 passed; failed: record; open: ir

The run wrote the tile's figures to runs/signoff.csv, so the record row left
the pending list, and the tile's verdict is OPEN on IR drop alone (r09).
Figures: setup +8.9 ps at SS, hold +1.4 ps at FF, power 74.3 mW under the
virus, clock skew 25 ps, port skew 14 ps, 45,643 placed cells, 68.3%.

Top sign-off
------------

``make signoff-top`` (``signoff run signoff/hrn_top.toml --record``, 73
minutes on 12 cores, while layout trials of the top's grid shared the
machine) on the top of 29cb98f with the tile above::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        33 of 36 items passed
        fail hold/func/FF: -0.006723 ns (at least 0), ing_data[3808] to g_port[7].u_ingress.skid_word[224]$_DFF_P_/D; 470 of 56515 endpoints miss
        fail hold/shift/TT: -0.002043 ns (at least 0), egr_ready[2] to g_port[2].u_egress.skid_valid$_DFF_P_/D; 9 of 56515 endpoints miss
        fail hold/shift/FF: -0.00839 ns (at least 0), ing_data[3808] to g_port[7].u_ingress.skid_word[224]$_DFF_P_/D; 868 of 56515 endpoints miss
  FAIL  equiv        5 of 6 items passed
        fail macros: 32 of 5928 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
  PASS  gatesim      24 of 24 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.1234 % (at most 1.8), 35.9 mV at u_tile0 (45.573, 75.714)
        fail drop/VSS: 5.7553 % (at most 1.8), 40.3 mV at u_tile7 (724.101, 75.33)
  FAIL  rtl          5 of 6 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/M9.W.5: 29 of 'Max. width of M9 : 2000nm' at (239.80, 78.08) in hrn_top, ...
  ERROR sdc          0 of 1 items passed
        error run: openroad had not finished after 60 minutes
  OPEN  levels       0 of 1 items passed
  SIGNOFF FAIL hrn_top (not signed off): 19 passed; failed: equiv, rtl, ir, drc, clocks, sdc, constrained, exceptions; open: slack, levels

Setup is met (+7.5 ps at SS) and the slew miss of r06 is gone. The misses,
by cause:

- Hold at the ingress inputs. Sign-off reads the staging registers' clock
  11 ps later than the flow's extraction, so inputs that the flow repaired
  to +2 ps miss by up to 8 ps. The same path timed by the layout tool with a
  SPEF from the open OpenROAD build's extraction of the final DEF (cut
  resistances set as the platform gives them) reads the capture clock at
  322.6 ps and the slack at -6.1 ps, as sign-off does; with the layout
  tool's own extraction it reads 311.6 ps and -0.5 ps. The difference lies
  in the extraction, not in the libraries or constraints. Setting the cut
  resistances in the database before the layout tool's extraction changed
  nothing. A uniform flow margin of 8 ps would add a cell at most of the
  4,900 inputs and take the hold cells past 7%; the next step is a hold
  repair in the ECO stage on the open build's parasitics.
- equiv and rtl compare the tiles' scan_in pins, which scan stitching feeds
  from the top's chains. [[inserted]] takes ports only, so the rows are
  'tool:' rows, and the project's own equivalence of the final netlist
  (scan_en held at 0, the tiles' scan_in given their RTL nets) stands in.
- IR drop. The block draws 729 mW under the virus (594 mW in the tiles),
  about 6 W/mm2. The grid's M8 straps (1.6 um every 12.5 um) carry the
  tiles' current up to 25 um sideways to the M9 straps.
- DRC: the deck limits M9 to 2 um wide, and the 8 um M9 straps and bump
  pads break it at 29 places. The technology LEF gives
  no such limit for M9 (it gives 2 um for M8).
- sdc, exceptions, constrained and clocks: their timing audit had not
  ended after 60 minutes, with the machine shared. A rerun of these four
  alone (``--only``, patience 8) worked through 40 to 200 of the top's
  9,700 ports a minute and was stopped unfinished at the end of this round.
  The early check of the placed top passes the first three in CI.

Grid trials for the top
-----------------------

The drop was estimated at placement with the same method as the tile's in
r09 (per-instance virus power from sign-off's report, 74.3 mW on each tile
instance, the kit's resistances, feeds at the bump pads). The first grid
reads 31.3 and 42.4 mV there against sign-off's 35.9 and 40.3 mV.

.. list-table::
   :header-rows: 1

   * - Grid (width at pitch of a VDD and VSS pair, um)
     - VDD (mV)
     - VSS (mV)
   * - first: M7 0.544 at 8.64, M8 1.6 at 12.5, M9 8
     - 31.3
     - 42.4
   * - M8 2.0 at 6.0
     - 20.2
     - 28.0
   * - M8 2.0 at 6.0, M9 20
     - 12.9
     - 18.4
   * - M7 0.544 at 4.32, M8 2.0 at 6.0, M9 22
     - 11.6
     - 16.5
   * - the same, M7 at 2.16, band M5 at 2.16 and M6 at 1.08
     - 8.8
     - 12.0
   * - M7 at 4.32, M8 2.0 at 6.0, M9 as three 2 um straps a net
     - 17.6
     - 26.2
   * - M8 2.0 at 6.0, M9 mesh of 2.0 at 6.0 (pads 22 um on the straps of their net)
     - 13.9
     - 16.5
   * - the same, M7 at 4.32
     - 12.9
     - 15.1
   * - the same, M7 at 2.16, band M5 and M6 at 2.16
     - 7.7
     - 11.9

Only grids with denser M5 and M6 in the bands came under 12.6 mV (1.8%).
One of them was taken through the flow: placement met timing (+48.5 ps) and
global route did not overflow, but the clock tree's wires went round the
band straps, the mean clock arrival at SS rose from 498 to 625 ps at global
route, and the reset input missed its bound by 34 ps, so the route stage's
gate stopped it. The deck's 2 um limit on M9, found in the same hour, also
rules out the wide M9 straps of these trials; an M9 mesh of 2 um straps,
which the deck allows, gives much the same figures. The grid therefore stays
as in 29cb98f. Next: an M9 mesh of 2 um straps with the bumps on the pad layer
above it, M8 at its widest every 6 um, and band straps that leave the
clock trunk's tracks free.

Own checks
----------

On the hand-off of the same layouts: scan chain files and shift
simulations pass at both levels (tile 4 chains of 2,398-2,399 flops, top 32
of 3,196-3,200, 0.12%), the reset checks from X pass at both levels, SLVT is
10.2% of the tile's cells and 8.8% of the block's, hold cells are 1.80% of
the tile's and 6.50% of the top's own cell area, the clock arrival spread is
23 ps in a tile and 41 ps across the block, and equivalence of both final
netlists with the RTL passes. Flat timing misses hold at FF (r07), and the
drop at 1.25 times the virus power sums to 7.1% (VDD) and 8.0% (VSS) against
3%. IR maps of both levels are in doc/images.
