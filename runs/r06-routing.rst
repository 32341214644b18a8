r06: both levels routed; the tile's first whole sign-off
========================================================

The flow from placement to GDS (``make flow-route``) with the stages of commit
81ffd60: clock tree, global route (stopped on any overflow), detailed route
(started only within 5% of the period), ECO and stream. The RTL is that of
eb711f4 and later, unchanged since.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - tile, clock tree
     - +10.9
     - 0
     - +0.8
     - insertion 184 to 205 ps at SS; port registers -4.6 to +14.2 ps from the mean
   * - tile, global route, repaired
     - -8.4
     - -41.8
     - +4.0
     - overflow 0
   * - tile, routed and ECO
     - +1.9
     - 0
     - +3.1
     - router DRC 0; 1,601 hold buffers, 1.80% of cell area; cells 7,158 um2 (68%)
   * - top, clock tree
     - +12.0
     - 0
     - -74.9
     - tile clock pins from 345 ps, own registers 532 to 551 ps at SS
   * - top, global route, repaired
     - -9.6
     - -9.6
     - -114.7
     - overflow 0
   * - top, routed and ECO
     - +5.4
     - 0
     - +2.0
     - router DRC 0; 18,505 hold cells, 8.7% of the top's own cell area

The first tile layout failed sign-off's slew limit at four scan-enable pins
(0.351 ns against 0.32): placement had moved the sinks of one leaf of the
scan-enable tree 90 um apart after the tree was built. The ECO stage now
repairs that tree's slew on extracted wires.

Sign-off of the tile
--------------------

``signoff run signoff/hrn_tile.toml`` on that layout (40 minutes) gave
SIGNOFF FAIL with 21 checks passed. Excerpt::

  PASS  structure    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        3 of 3 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 0.65586 % (at most 0.6), 4.59 mV at _55216_ (21.546, 86.4)
  figures: power_mw=74.324 setup_slack_ns=0.008865 hold_slack_ns=0.001353 cell_area_um2=7157.6

The bench, coverage, gate-level and mutant checks of that run failed on a
rule of the bench (test=packing) that has since been corrected
(commit 12ca6af); they were not repeated on this layout. The record check
needs a first row in runs/signoff.csv. The IR drop is spread over the whole
tile at 2 to 4.5 mV, which points at the M1 and M2 rails between M5 straps
4.32 um apart; halving the M5 pitch is the next step, not yet tried.

The top was checked with ``--only slack,electrical`` on its routed layout:
setup -2.65 ps on two endpoints (egr_ready[7] into the egress staging) and a
slew of 410 ps against 320 ps on one chain of repair buffers. Its whole
sign-off has not been run. The top's hold cells come from the port budgets:
its input delays count from the mean arrival of a tree about 500 ps deep, with
5% derates on both clock paths and no credit for their common part, so each
ingress input needs 60 to 100 ps of hold delay.
