r02: both levels placed at full size
====================================

The flow through placement (``make flow-ci``) at commit 150ee66, run from a
clean checkout in 453 s on six cores: synthesis, floorplan, scan swap, power
grid, global placement, scan stitching, repair and detailed placement of the
tile, the tile's abstract (LEF and a Liberty view for each corner), then the
same for the top with the tile placed eight times. Clocks are ideal at this
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Synthesized cells
     - 38,717 (9,594 registers)
     - 74,431 own, plus 8 tiles
   * - Outline
     - 88.9 x 123.7 um die, core 86.8 x 121.5 um
     - 769.6 x 154.2 um (4.99:1)
   * - Utilization
     - 62.0% at the start of placement, 66% after repair
     - bands 62% filled (north 15.7 um, south 14.9 um)
   * - Setup WNS, TNS (ps)
     - +21.2, 0
     - +21.3, 0
   * - Hold WNS (ps, ideal clocks)
     - +1.9
     - +1.7
   * - Global-route overflow
     - 0 (M3 46%, M5 47% used)
     - 0 (M4 30%, M7 4% used)
   * - Scan chains
     - 4, of 2,398 and 2,399 flops
     - 32, of 3,196 to 3,200 flops
   * - Widest channel
     - -
     - 8.02 um

The tile's worst path runs from the decoder's word sums into the fill
stage's compare limit, as the plan expects of the S2 to S3 boundary::

  Startpoint: u_decoder.s2_data_sum[15]$_DFF_P_
  Endpoint:   u_residue.lower_limit[6]$_DFF_P_
     574.0   data arrival time
     595.3   data required time
      21.2   slack (MET)

The top's worst path is the reset input into the first synchronizer stage,
under its bounded delay. Its register-to-register paths run from the ingress
word register to the extractor's prepared pass.

Congestion
----------

The tile's map (images/r02_hrn_tile_congestion.png) shows the eight
bit-plane columns as vertical stripes: demand is highest in the shifter rows
of each column and lowest in the gaps between them, and no edge overflows
after global routing. Laying the byte lanes bit plane first (review finding
1) keeps the long-stride shifter wires inside their column. The tightest
spot, around (61, 53) um, asks for 118% of what detailed routing can fill;
18% of the tile lies above 100% by that measure, so detailed routing is
watched there.

At the top (images/r02_hrn_top_congestion.png) the tiles appear solid because
their blockage covers M1 to M6. Demand sits in the north band, where each
port's ingress staging and extractor fan out to its tile's pins. Placement
rows are cut from the 8 um channels, since cells there had no horizontal
tracks left and the top's global route failed (GRT-0232) in an earlier trial.

Not judged here: timing with a clock tree, hold at the fast corner, and
routing. The figures above rest on placement-stage wire estimates.
