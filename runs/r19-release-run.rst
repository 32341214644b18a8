r19: the release run from a clean checkout, and the top's VSS drop
==================================================================

The run
-------

A clean clone of commit 4458a5e (the layouts of r18: the tile's north-edge
pair and scan enable leaves, the top's chain order by clock gate), with
build/ an empty folder, ran ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_CORES=8`` once, from 13:00 to 15:47 (166 minutes):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Tile, synthesis to GDS and views
     - 8 min
   * - Top, synthesis to GDS and final timing
     - 19 min
   * - Hand-off of both levels
     - 2 min
   * - ``signoff run signoff/hrn_tile.toml -j 8 --record``
     - 35 min
   * - ``signoff run signoff/hrn_top.toml -j 8 --record``
     - 97 min
   * - Own checks
     - 5 min

Both levels' layouts came out as in r18: the layout pictures drawn from
this build and from the working build of r18 are byte for byte the same,
and the top's final flow figures (setup +21.7 ps at SS, hold +2.0 ps,
10,768 hold cells) and flat timing equal those of r18.

Verdicts
--------

- hrn_tile: **SIGNOFF PASS**, 27 passed.
- hrn_top: **SIGNOFF FAIL** (not signed off): 24 passed; failed: ir
  (drop/VSS); open: clocks, sdc, constrained, exceptions (the timing audit,
  past the 60-minute time-out, listed as 'tool:'). The level check passes
  now that the tile's whole run passes on the same GDS and RTL.

``signoff run --release`` was not run, since the top is not PASS.

Figures
-------

From build/signoff/LEVEL/report.json of this run:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - tile
     - top
   * - Setup WNS at SS (ps)
     - +12.6
     - +23.1
   * - Hold WNS at FF, func / shift (ps)
     - +2.0 / +2.0
     - +1.6 / +2.0
   * - Static drop at the virus power, VDD
     - 0.558% (3.91 mV)
     - 1.660% (11.62 mV, at the north edge, x = 69 um)
   * - Static drop at the virus power, VSS
     - 0.500% (3.50 mV)
     - 1.951% (13.66 mV, at (9.0, 147.4)), over 1.8%
   * - Power under the virus (mW)
     - 74.64 (clock 8.19, sequential 37.36, combinational 29.09)
     - 731.0, of which the eight tiles 597.1
   * - Clock skew, latency at SS (ps)
     - 27.7, 211
     - 
   * - Cells
     - 46,388 placed, utilization 69.0%
     - 99,285 placed (own), 383,021 at all levels
   * - Router DRC, deck
     - 0, pass
     - 0, pass

Own checks (``make own-checks`` inside the run): floorplan and scan checks
and both scan shift simulations pass (32 top chains of 3,196 to 3,200
registers, spread 0.1%), the reset checks from X pass, SLVT share tile
10.16% and top 4.01%, hold cells tile 2.71% and top 6.12%, clock arrival
spread 28.8 ps in a tile and 56.3 ps across the block at SS (31.1 and 47.4
at FF). Flat timing misses hold at FF by 1.44 ps (func, 149 ends) and 0.81
ps (shift, 86 ends), listed (r18). The scaled drop fails on VSS: tile
0.626% + top 2.439% = 3.064% at 1.25 times the virus power, against 3%;
VDD 2.772%. The target exited with status 2.

The top's VSS drop
------------------

Sign-off puts the worst VSS point at the clock leaf buffer
``clkbuf_leaf_1__031037_`` at (9.0, 147.4) um, in the north band's
west end, among port 0's ingress registers. In 25 um bins along the north
band, the worst drop is 13.7 mV in the first bin from the west end and
12.7 mV in the next, 10.8 mV in the two bins at the east end and at most
9.8 mV elsewhere; the band's own cells draw an even power per 50 um (5.0
to 7.1 mW), so the west end's drop is not a matter of its current.

``make ir-path`` on this build gives the path layer by layer on the layout
tool's network (which reads 17.0 mV where sign-off reads 13.7):

.. list-table::
   :header-rows: 1

   * - Layer
     - mV
     - to
   * - M1, V1, M2
     - 2.42
     - (6.5, 147.4)
   * - V2 to V4, M5, V5
     - 1.80
     - (6.5, 149.0)
   * - M6, V6, M7, V7, M8, V8
     - 1.00
     - (10.3, 145.3)
   * - M9
     - 6.98
     - (10.3, 86.5)
   * - V8, M8, V8
     - 4.85
     - feed at (25.3, 85.7)

The end bump columns' corner bumps are VDD, so VSS reaches the band's
ends only from the middle row's landing (30 um square at (34.8, 77.2)).
The M9 straps of the end zone, all VSS, carry the corner's current 60 um
south, and M8 then carries it 15 um east to the first strap under the
landing. That landing takes 4 VSS straps, where the east end's takes 5,
which is why the west end reads 3 mV more than the east. The layout of r16
read 1.798% at the same corner.

Three attempts were made on this layout, all in the grid stage
(``flow/hrn_top/pdn.tcl``):

1. The north band's end zones (x within 18.7 um of either core edge,
   above the tiles) kept free of cells in global placement by soft
   blockages: 85% of the 1,090 cells in each zone moved out, and port 0's
   ingress and extractor logic stretched; setup was -11.4 ps after the
   tree and -226.8 ps at global route after repair, and the route gate
   stopped the run.
2. The same zones held to half density: the placer left them empty, setup
   came to +9.0 ps at global route after repair, but the routed repair's
   first round was undone (setup -69.8 ps, 1,199 pins at their limits) and
   its rerouting met 34,275 router violations in its third pass; the run
   was stopped.
3. The grid generator leaves out each end zone's innermost strap (at
   19.3 and 748.3 um), which would stand 1 um from the pattern as the
   pattern's straps stand from each other, so the west end zone's last
   VSS strap stood 9 um from the first VSS strap under the landing. Both
   places were filled with a copy of the neighbouring strap and its V8
   vias. The flow's final setup at SS was +19.7 ps and hold +2.2 ps (hold
   cells 6.13%); ``signoff run signoff/hrn_top.toml --only power,ir``
   (its own --out) read VSS 13.23 mV, 1.889% against 1.8%, at the same
   buffer, and VDD 11.62 mV as before. Flat timing on that layout missed
   hold by 1.60 ps (func) and 1.95 ps (shift).

None was kept. The drop stands listed (``hrn_top:ir:drop/VSS``, and
``ir_scaled`` for the sum). What would take the corner's current to the
bump without the end zone's M9 and M8 detour is not tried: a VSS feed at
the band's ends (the end columns' bump nets, or M8 straps given to VSS in
the end zones) changes the bump map or VDD's path, and was left for the
next round.

The timing audit
----------------

Before this run, ``signoff run`` of the top with a patience of 12 and
``--only sdc,exceptions,constrained,clocks`` (its own --out, on the
layouts of r18, which are these) ran from 13:00 on four cores of its own
(11 to 14) beside the release run. The func mode's audit began after the
modes' timing at 13:27 and wrote its constraints at 13:35; by 14:56 its
first pass had traced 4,808 of the 4,816 outputs and 3,077 of the 4,881
inputs, the inputs at about 40 a minute (1,047 from 14:30 to 14:56). At
that rate the inputs alone take two hours a pass, so the func mode's two
passes take over four hours; the shift mode's audit had not begun. It was
stopped at 14:56. In the release run the four checks ran into the
60-minute time-out, as in r16, and stand as 'tool:' rows.

Not run
-------

``signoff run --release`` (the top is not PASS), and a whole sign-off of
the third attempt's layout.

A clean clone of commit 8a0cac3 (the pending rows of this run) passed
``.ci/run`` with an empty HOME, 18 of 18, in 50 minutes.
