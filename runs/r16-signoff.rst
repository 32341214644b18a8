r16: the layouts of this round and whole sign-off of both levels
================================================================

Layouts
-------

Both levels were rebuilt from one checkout with ``make flow-route handoff``
(8 threads): the tile with the planned clock skew and spread inverters of
r12, the top with the grid of r11, the chain order of r13 and the hold ECO
of r14, on the tile's new views. The layout scripts now reach the layout
tool's own commands only through the hooks in tools/ (the tile's routed
repair and wiring check, both clock trees, the clock arrival reports), which
left the tile's routed figures as in r12. Both hand-off SPEFs now come from
the open build's extraction, as the top's ECO and sign-off read them.

.. list-table::
   :header-rows: 1

   * - Flow, routed
     - tile
     - top
   * - WNS at SS (ps)
     - +14.3
     - +12.6
   * - Hold WNS at FF (ps)
     - +5.6
     - +1.8
   * - Router DRC
     - 0
     - 0
   * - Hold cells, share of the level's own cell area
     - 3.51%
     - 6.37%
   * - SLVT share of cells
     - 11.07%
     - 7.19% (block 10.2%)

The top's figures are read on the open build's extraction in both modes at
every corner (``eco.log``). With the hold ECO on the new chain order, the
top's hold cells came to 6.37% of its own cell area, below both the 8.31% of
r13 (new chain order, old repair) and the 6.93% of r14 (old order, new
repair).

Flat timing (``make flat-timing``, both levels' hand-off SPEF):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +14.15
     - +7.81
   * - func, FF
     - +139.02
     - +1.76
   * - shift, SS
     - +44.32
     - +5.60
   * - shift, FF
     - +290.07
     - -0.07 (1 endpoint)

The clock arrival spread is 31.0 ps in a tile (u_tile4) and 48.0 ps across
the block at SS (33.9 and 49.5 ps at FF), against 60 and 120 ps.

Tile sign-off
-------------

``signoff run signoff/hrn_tile.toml -j 6 --record`` (40 minutes on 7
cores)::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_decoder.s2_seg[55]$_DFF_P_/SE 0.3359 ns (at most 0.32), ...
  PASS  slack        30 of 30 items passed
  OPEN  ir           1 of 2 items passed
        fail drop/VSS: 0.61086 % (at most 0.6), 4.28 mV at input3387 (73.251, 122.04)
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL hrn_tile (not signed off): 25 passed; failed: electrical; open: ir

Setup +21.4 ps and hold +0.65 ps at the slow and fast corners; 76.1 mW under
the virus (74.3 mW in r10: more hold buffers and clock leaves). The two scan
enable pins over the slew limit sit on leaf nets of the scan enable tree that
the spread inverters lengthened; the ECO holds those nets to 70% of the
limit on the layout tool's extraction, which reads them about 35% below
sign-off, and that was not enough here. They are listed in signoff/pending,
so the next run reads OPEN. The drop's worst point is now the top row of
cells, the input buffers along the north edge (doc/images/hrn_tile_VSS_ir.png).
There 641 input buffers stand packed, 109 in the top row, and draw their
current along the M2 rails to M5 straps 4.32 um apart. Padding them cost
setup or hold in r12; short M5 straps over the top rows only, judged at
global route, are the next step.

Top sign-off
------------

``signoff run signoff/hrn_top.toml -j 12 --record`` on all 15 cores, with the
tile's report of the run above::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  sdc          0 of 1 items passed
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); ...
  OPEN  exceptions, clocks, constrained: the same
  OPEN  levels       0 of 1 items passed
        fail hrn_tile: build/signoff/hrn_tile/report.json says FAIL
  SIGNOFF OPEN hrn_top (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions, levels

Setup +12.3 ps and hold +1.7 ps; 744.0 mW under the virus; the run took 75
minutes, of which DRC 64.

Against r10, equiv and rtl pass with the tiles first on each chain (r13),
hold is met at every corner in both modes (r14), the drop is within the
top's 1.8% (r11) and the M9 width rule is met by the 2 um mesh. The drop on
VSS, 12.58 mV (1.798%), sits at a clock leaf buffer in the north-west corner
(21.3, 150.7), where VSS arrives only from the middle row; its margin is
0.02 mV, so the next placement may move it past the limit. VDD reads 11.50 mV
(1.642%) at u_tile7's pins.

.. list-table:: Drop along the worst paths on the layout tool's network of this layout (mV)
   :header-rows: 1

   * - Segment
     - VSS, worst cell (21.3, 150.7)
     - VDD, worst cell (78.2, 153.1)
     - VSS, worst tile pin (5.2, 133.7)
     - VDD, worst tile pin (767.3, 73.6)
   * - Cell to M6 (M1, M2, V1 to V5, M5)
     - 3.7
     - 6.2
     - \-
     - \-
   * - M6 and V6
     - 0.7
     - 1.0
     - 0.3
     - 0.3
   * - M7 and V7
     - 0.3
     - 0.1
     - 1.7
     - 0.2
   * - M8 and V8
     - 8.9
     - 5.6
     - 5.2
     - 9.3
   * - M9 to the landing
     - 1.4
     - 0.3
     - 3.5
     - 0.0
   * - Total
     - 15.0
     - 13.2
     - 10.7
     - 9.8

That network reads 19% (VSS) and 15% (VDD) more than sign-off, as it did on
r10. M9 now carries little; the drop is lateral, on M8, from the band's
corners and from the ends of tile 7 to landings 25 to 75 um away.

The timing audit (sdc, exceptions, constrained, clocks) ran into its
60-minute time-out as expected: alone on two idle cores before this run
(same constraints and ports, layout of 29cb98f), the func mode's audit took
3 h 43 min, 105 minutes for each of its two passes over the 9,697 ports,
and the shift mode's began after it. These four stand as 'tool:' rows.

Own checks
----------

On the hand-off of these layouts, each as CI runs it: routed setup, hold and
router DRC at both levels, the floorplan and scan checks (32 top chains of
3,196 to 3,200 flops, tile chains first), the scan shift simulations, the
reset checks from X, the cell mix and hold-cell checks, the clock arrival
spread and equivalence of both final netlists pass; flat timing misses hold
by 0.07 ps at one endpoint (listed). ``make check-ir-scaled`` on the two
sign-off runs gives 2.777% (VDD) and 3.011% (VSS) against 3% at 1.25 times
the virus power (listed). A clean clone of commit 7147346 passed ``.ci/run``
(18 of 18 in 41 minutes) and rebuilt both final DEFs byte for byte.

Not run: ``make signoff`` from a clean checkout as one command (the layouts
here were built in a working checkout, and the clean clone of CI rebuilt
the same DEFs), and ``signoff run --release``, since neither level passes.

