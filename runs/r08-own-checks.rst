r08: cell mix, hold buffers, scaled IR drop and reset of the routed levels
==========================================================================

The project's own checks of the targets that sign-off does not measure, run
on the routed layout of commit 81ffd60. The netlists are the copies in
``build/scratch-handoff`` (``hrn_tile.v`` and ``hrn_top.v``, written from that
layout's final databases), and the IR drop of the tile is that of the tile's
whole sign-off run of r06 (``build/signoff/hrn_tile/ir``). No whole sign-off
run of the top exists yet, so its IR drop is missing. The targets are in
``scripts/own_checks.mk``. Each was run with its input variables pointed at
these copies, for example::

   make -f scripts/own_checks.mk check-cells-top SIM_CPUS=12 SIM_THREADS=1 \
       CHECK_TILE_NETLIST=build/scratch-handoff/hrn_tile.v CHECK_TOP_NETLIST=build/scratch-handoff/hrn_top.v
   make -f scripts/own_checks.mk check-ir-scaled IR_TILE_DIR=build/signoff/hrn_tile/ir

Cell counts leave out the cells of LEF class CORE SPACER (``FILLER`` and
``FILLERxp5`` of every flavour) and CORE WELLTAP (``TAPCELL_ASAP7_75t_R``). No
decap cell is placed. Hold cells are those that hold repair named
``hold<N>``: buffers (``BUFx2``, ``BUFx4``) in the tile and mostly hold
buffers (``HB1xp67`` to ``HB4xp67``) in the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Target
     - Result
   * - standard cells, area (um2)
     - 45,643, 7,157.6
     - 109,438, 16,537.5 (own cells)
     -
     -
   * - SLVT share of cells
     - 10.20% (4,655)
     - 6.34% (6,941); 9.31% with the eight tiles
     - at most 28%
     - pass, pass
   * - hold cells, share of cell area
     - 1,601 cells, 128.8 um2, 1.80%
     - 18,505 cells, 1,444.5 um2, 8.73% of own area
     - under 7%
     - pass, open (listed)
   * - top's hold cells over the block
     -
     - 1.96% of 73,798.6 um2; 3.35% with the tiles' own
     -
     - information
   * - worst static drop VDD, at 1x and 1.25x
     - 3.96 mV, 0.565%, 0.707%
     - no run
     - tile share 0.75%, sum 3%
     - fail (top missing)
   * - worst static drop VSS, at 1x and 1.25x
     - 4.59 mV, 0.656%, 0.820%
     - no run
     - tile share 0.75%, sum 3%
     - fail (top missing)
   * - reset from unknown, func mode
     - 342 samples, 0 wrong
     - 253 samples, 4 wrong
     -
     - pass, fail

The hold figure of the top agrees with the pending row to the tenth of a
percent. The row gives 16,534 um2 of own cell area, from the flow's report,
against 16,537.5 um2 counted here from the final netlist, and the difference
was not traced. The drop figures are the largest deviation from the rail
voltage over the 165,842 cell terminals of each voltage file. They agree with
sign-off's own figure for VSS (4.59 mV at ``_55216_``, 21.546, 86.4). Scaled by
1.25, the tile's VSS drop already exceeds the tile's share (0.75%), and it
leaves 2.18% of the 3% for the top on that rail.

IR pictures of both tile rails are in ``build/own-checks``
(``hrn_tile_VDD_ir.png`` and ``hrn_tile_VSS_ir.png``, ``make ir-maps``, 800 px
wide, colour scale from 0 to the rail's worst drop). The drop is spread over
the whole tile in short horizontal streaks along the rows, and it is lowest
along the east edge.

Reset of the top
----------------

The top netlist fails the reset check with rst_n low for two edges (edge n is
1, edge m is 3)::

   ERROR: .../hrn_top_reset_x_tb.sv:72: edge 5: egr_seg_valid is xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx, not known
   ERROR: .../hrn_top_reset_x_tb.sv:72: edge 5: egr_seg_sop is xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx, not known
   ERROR: .../hrn_top_reset_x_tb.sv:72: edge 5: egr_seg_eop is xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx, not known
   ERROR: .../hrn_top_reset_x_tb.sv:81: edge 6: ing_ready is 00000000000000000000000011111111, expected 00000000000000000000000000000000
   scan_out (not judged in func mode): 27 of 32 bits unknown at edge 39
   checked 253 output samples over edges 1 to 39, 4 wrong
   CHECK FAIL

``ing_ready`` rises after edge m+3. The specification now places its first
high after edge m+4, because the ingress ready register also waits for the
tile's ``in_ready``. That change is newer than commit 81ffd60, whose
specification said m+3. With ``+ready_after=3`` that error goes away and the
three marker errors stay.

The egress markers are unknown after edge n+4 and known from edge n+5 on,
also with rst_n low for eight edges. The egress word register has no reset.
While the port reset is active it loads every cycle, and its source is chosen
by the tile's ``out_valid``, which takes its reset value only at edge n+4.
At edge n+4 the choice is therefore unknown, and the gates give an unknown
word. The same bench on the current RTL passes (253 samples, 0 wrong), because the RTL
takes the last branch of its if statement when ``out_valid`` is unknown. With
the shortest reset that the specification allows, edge n+4 is the edge at
which the port reset is released (m+2), so the markers are unknown in the
first cycle after release, while ``egr_valid`` is low. This miss is open: a
reset of the marker bits or a statement in the specification that the markers
are known from edge n+5 would settle it, and neither has been made.

Layout of 29cb98f
-----------------

The same checks on the hand-off netlists of the layouts built with commit
29cb98f (``make check-cells-tile check-cells-top check-reset-x-tile
check-reset-x-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - standard cells, area (um2)
     - 45,643, 7,157.6
     - 104,151, 16,150.3 (own cells)
   * - SLVT share of cells
     - 10.20%
     - 3.79% own, 8.78% with the eight tiles
   * - hold cells, share of cell area
     - 1,601 cells, 1.80%
     - 11,926 cells (7,403 HB3xp67, 2,472 HB4xp67, 2,051 buffers), 1,049.8 um2, 6.50% of own area
   * - reset from unknown
     - 342 samples, 0 wrong
     - 253 samples, 0 wrong

The egress word register now takes the tile's word only while the port is
out of reset (commit f0a9128), so the markers are known from the port's
release, and ing_ready first rises after edge m+4 as the specification
states. Both levels pass, and the top's hold cells are within the target.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - check-cells-tile
     - the tile netlist with every RVT cell but fill and taps turned SLVT
     - ``FAIL slvt_share_hrn_tile: 90.18% of cells SLVT against at most 28%; miss not listed in pending``, exit 1
   * - check-cells-top
     - the top with an empty pending list
     - ``FAIL hold_buffers_hrn_top: hold cells 8.73% of the top's own cell area against under 7%; miss not listed in pending``, exit 1
   * - check-cells-tile
     - a pending list with the row slvt_share_hrn_tile
     - ``FAIL slvt_share_hrn_tile: ... target met but the key is listed in pending, remove the row``, exit 1
   * - check-cells-tile
     - the tile netlist cut after 2 MB; the R LEF alone
     - ``FAIL hrn_tile: module hrn_tile not found``; ``FAIL hrn_tile: 161 masters ... are neither standard cells of the LEF nor modules``
   * - check-ir-scaled
     - the tile's run as the top, with one VSS terminal at 20 mV
     - ``FAIL ir_scaled: VSS 4.391% against 3%; miss not listed in pending``, exit 1
   * - check-ir-scaled
     - the tile's run as the top, VSS voltage file cut mid-line
     - ``FAIL hrn_top VSS: no result, ...VSS.voltage.csv:63725: cannot parse ...``, ``FAIL ir_scaled: check incomplete``
   * - check-ir-scaled
     - the tile's run as the top (1.414% and 1.640%), with and without a row ir_scaled
     - without: ``pass ir_scaled: both rails within 3%``; with: ``FAIL ... remove the row``
   * - check-reset-x-tile
     - ``u_merger.out_valid`` with D tied to its own QN
     - ``edge 2: out_valid is ...0x, not known``, 68 of 342 wrong, CHECK FAIL
   * - check-reset-x-top
     - ``g_port[3].u_egress.main_valid`` with D tied to its own QN
     - ``edge 5: egr_valid is ...0x000, not known``, 74 of 253 wrong (4 without it), CHECK FAIL
   * - check-reset-x-tile
     - rst_n never low (``+reset_edges=0``)
     - every sample wrong (322), CHECK FAIL

Not checked
-----------

* The IR sum of both levels: no top run exists, so check-ir-scaled and the
  top's IR pictures fail until a whole sign-off run of the top is in
  ``build/signoff-whole/hrn_top``.
* The new layouts. Every figure here is of the layout of 81ffd60, and the
  targets have not been run on ``build/<level>/handoff``.
* The reset benches run idle ports only, without delays, and do not check the
  data outputs or a reset in the middle of traffic.
* The IR pictures show the voltage at cell terminals on M1. Wires between
  terminals, and the straps above, are not drawn.
