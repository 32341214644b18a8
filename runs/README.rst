Runs
====

Each row is a run of the flow or of sign-off that decided something. Slack
is in ps at the slow corner (hold at the fast corner where it was timed),
with 5% derates and the specification's uncertainty. Area is standard-cell
area without fill. A dash means the run did not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area (um2)
   * - r01
     - 150ee66
     - tile
     - synthesis, SLOTS 3 and 4
     - est. -86 / -95
     - -
     - -
     - -
     - -
     - 5,024 / 5,834
   * - r02
     - 150ee66
     - tile
     - placement
     - +21.2
     - 0
     - +1.9
     - 0
     - -
     - 6,964
   * - r02
     - 150ee66
     - top
     - placement
     - +21.3
     - 0
     - +1.7
     - 0
     - -
     - 102,549 (tiles included)
   * - r06
     - 81ffd60
     - tile
     - routed, ECO, GDS, whole sign-off
     - +1.9 (sign-off +8.9)
     - 0
     - +3.1 (sign-off +1.4)
     - 0
     - 0
     - 7,158
   * - r06
     - 81ffd60
     - top
     - routed, ECO, GDS
     - +5.4 (sign-off -2.65)
     - 0
     - +2.0
     - 0
     - 0
     - -
   * - r07
     - 81ffd60
     - block, flat
     - flat timing, both modes
     - +1.86
     - 0
     - +2.03
     - -
     - -
     - -
   * - r07
     - 29cb98f
     - block, flat
     - flat timing, both modes
     - +1.86
     - 0
     - -3.27 (shift), -1.30 (func)
     - -
     - -
     - -
   * - r09
     - 81ffd60 (grid changed)
     - tile
     - global route, M5 pairs at 2.16 um
     - -55.0
     - -3,564
     - +0.7
     - 0
     - -
     - -
   * - r09
     - 81ffd60 (grid changed)
     - tile
     - global route, narrow M5 pairs added
     - -44.4
     - -2,103
     - +3.1
     - 0
     - -
     - -
   * - r10
     - 29cb98f
     - top
     - routed, ECO, GDS
     - +18.3
     - 0
     - +1.9
     - 0
     - 0
     - 16,150 (own)
   * - r10
     - 29cb98f (grid changed)
     - top
     - global route, denser band grid
     - -33.6
     - -44.0
     - -124.0
     - 0
     - -
     - -
   * - r11
     - e660cc3
     - top
     - routed, ECO; sign-off ir
     - +14.0
     - 0
     - +2.1
     - -
     - 0
     - -
   * - r12
     - 6205e53
     - tile
     - routed, ECO; sign-off slack, ir, drc, routing
     - +14.3
     - 0
     - +5.6
     - 0
     - 0
     - -
   * - r13
     - de01d53
     - top
     - routed, ECO, GDS; sign-off equiv, rtl, slack
     - +12.5
     - 0
     - +2.2
     - 0
     - 0
     - -
   * - r14
     - a423122
     - top
     - routed, ECO on the open build's parasitics; sign-off slack
     - +9.5
     - 0
     - +1.1
     - 0
     - 0
     - 16,226 (own)
   * - r16
     - 7147346
     - tile
     - routed, ECO, GDS, hand-off; whole sign-off
     - +14.3
     - 0
     - +5.6
     - 0
     - 0
     - 7,322
   * - r16
     - 7147346
     - top
     - routed, ECO, GDS, hand-off; whole sign-off of both levels
     - +12.6
     - 0
     - +1.8
     - 0
     - 0
     - 16,091 (own)
   * - r18
     - c53b3e6
     - tile
     - routed, ECO, GDS, hand-off; whole sign-off
     - +4.2 (sign-off +12.6)
     - 0
     - +2.7 (sign-off +2.0)
     - 0
     - 0
     - 7,232
   * - r18
     - c53b3e6
     - top
     - routed, ECO, GDS; chains ordered by location
     - +5.3
     - 0
     - +1.6
     - 0
     - 0
     - 16,731 (own)
   * - r18
     - 2af33e1
     - top
     - routed, ECO, GDS, hand-off; chains ordered by clock gate
     - +21.7
     - 0
     - +2.0
     - 0
     - 0
     - 15,878 (own)
   * - r19
     - 4458a5e
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +4.2 (sign-off +12.6)
     - 0
     - +2.7 (sign-off +2.0)
     - 0
     - 0
     - 7,232
   * - r19
     - 4458a5e
     - top
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (FAIL on VSS drop)
     - +21.7 (sign-off +23.1)
     - 0
     - +2.0 (sign-off +1.6)
     - 0
     - 0
     - 15,878 (own)
   * - r20
     - a3452b3
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +4.2 (sign-off +12.6)
     - 0
     - +2.7 (sign-off +2.0)
     - 0
     - 0
     - 7,232
   * - r20
     - 9857898
     - top
     - M9 by bump column, M5 at the band ends; ECO stage onwards, whole sign-off (OPEN, audit 'tool:' rows)
     - +10.5 (sign-off +8.2)
     - 0
     - +1.7 (sign-off +1.6)
     - 0
     - 0
     - 15,921 (own)
   * - r21
     - 300a275
     - top
     - the layout of r20; whole sign-off with a patience of 12 (PASS)
     - sign-off +8.2
     - 0
     - sign-off +1.6
     - -
     - 0
     - 15,921 (own)
   * - r21
     - db672ee
     - top
     - align stage, ECO, GDS, hand-off; sign-off slack and electrical; flat timing
     - +11.9 (sign-off +9.8)
     - 0
     - +1.6 (sign-off +1.6)
     - 0
     - 0
     - 15,911 (own)
   * - r21
     - 8fa4e9b
     - top
     - ECO with hold buffers off the slowest paths, GDS, hand-off; sign-off slack and electrical; flat timing
     - +15.1 (sign-off +13.7)
     - 0
     - +1.6 (sign-off +1.6)
     - 0
     - 0
     - 15,911 (own)
   * - r22
     - 9b04aa9
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +4.2 (sign-off +12.6)
     - 0
     - +2.7 (sign-off +2.0)
     - -
     - 0
     - 7,232
   * - r22
     - 9b04aa9
     - top
     - same run: GDS, hand-off, whole sign-off with its timing audit (PASS), own checks (pass)
     - +15.1 (sign-off +13.7)
     - 0
     - +1.6 (sign-off +1.6)
     - -
     - 0
     - 15,911 (own)

   * - r23
     - 0d1112b
     - tile
     - trial: flow and whole sign-off of the first repaired RTL (FAIL: electrical, ir, goals)
     - +5.0
     - 0
     - +2.2 (sign-off +0.65)
     - -
     - 0
     - 7,281
   * - r23
     - 8d61e5a
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +4.9 (sign-off +4.6)
     - 0
     - +3.1 (sign-off +0.16)
     - -
     - 0
     - 7,283
   * - r23
     - 8d61e5a
     - top
     - same run: GDS, hand-off, whole sign-off with its timing audit (PASS), own checks and hand-off constraints (pass)
     - +12.0 (sign-off +10.7)
     - 0
     - +1.5 (sign-off +0.9)
     - -
     - 0
     - 15,927 (own)
   * - r24
     - e81b236
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +5.6 (sign-off +4.1)
     - 0
     - +3.7 (sign-off +3.6)
     - -
     - 0
     - 7,250
   * - r24
     - e81b236
     - top
     - same run: whole sign-off with its timing audit (PASS), own checks (flat hold missed)
     - +2.3 (sign-off +2.8)
     - 0
     - +1.0 (sign-off +0.9)
     - -
     - 0
     - 15,794 (own)
   * - r25
     - 9e9dcdb
     - tile
     - clean-checkout make signoff: GDS, hand-off, whole sign-off (PASS)
     - +5.6 (sign-off +4.1)
     - 0
     - +3.7 (sign-off +3.6)
     - -
     - 0
     - 7,250
   * - r25
     - 9e9dcdb
     - top
     - same run: whole sign-off with its timing audit (PASS), every own check passed
     - +2.3 (sign-off +2.8)
     - 0
     - +1.8 (sign-off +1.7)
     - -
     - 0
     - 15,821 (own)

Records
-------

- r01-sizing.rst: first synthesis, the number of slots and the top's size.
- r02-placement.rst: both levels placed at full size.
- r03-bench-findings.rst: faults the bench found in the first RTL.
- r04-early-checks.rst: early sign-off checks of the placed levels.
- r05-own-checks.rst: the project's own checks on bad inputs.
- r06-routing.rst: both levels routed, and the tile's first whole sign-off.
- r07-flat-timing.rst: flat timing of the block and the clock arrival spread.
- r08-own-checks.rst: cell mix, hold cells, scaled IR drop and reset from X.
- r09-tile-straps.rst: two grids with more M5 straps against the tile's drop.
- r10-signoff.rst: RTL freeze, the top with fewer hold cells, and whole sign-off of both levels.
- r11-top-grid.rst: the top's grid sized from the drop along its worst paths.
- r12-tile-clock-grid.rst: the tile's planned clock skew and its hot spots.
- r13-scan-order.rst: each top chain enters its tile's chain first.
- r14-top-hold.rst: the top's hold repaired on parasitics that agree with sign-off's.
- r15-mutant-survivors.rst: the last mutant survivors, killed or shown without effect at the ports.
- r16-signoff.rst: the layouts of this round and whole sign-off of both levels.
- r17-power-virus.rst: the power-virus run on the final grid, its power, drop and maps.
- r18-tile-edge-straps.rst: the tile's north-edge pair, its scan enable leaves and ECO slew repair, and the top's chain order by clock gate.
- r19-release-run.rst: the release run from a clean checkout, the top's VSS drop at the north band's west end, and the timing audit's rate.
- r20-top-grid-columns.rst: the top's M9 straps by bump column and denser M5 at the band ends, flat timing's third attempt, and the release run.
- r21-tile-clock-alignment.rst: the tiles' clocks aligned to the top's registers (flat timing met), hold buffers off the slowest paths at SS, and the top's whole sign-off with its timing audit.
- r22-whole-signoff.rst: one make signoff of both levels from a clean checkout, SIGNOFF PASS at both and every own check passing.
- r23-functional-repairs.rst: repairs of the configuration path and the stall counter, their bench tests, the layout trials, stand-alone hand-off constraints, and the release run of both levels.
- r24-response-gap.rst: the response gap at the end of the drain behind a cut packet, its tests, the top's hold buffers, and a clean-checkout run of both levels (flat hold missed).
- r25-flat-hold.rst: the trace of r24's flat hold misses, the tiles' derate and the touch-up stage in the top's hold repair, and the release run of 1.5.
