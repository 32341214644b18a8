r09: two trials of more M5 straps against the tile's IR drop
============================================================

The tile's sign-off run of r06 read 0.656% of static drop on VSS at the
virus power, against the tile's share of 0.6%. The IR map of that run (the
project's ``ir-maps`` target on sign-off's voltage file) shows no smooth
bowl between straps but scattered spots: the median drop is 0.98 mV, the
99th percentile 2.4 mV and the 99.9th 3.3 mV, and only one cluster of about
a dozen INVx2 cells at (21.5, 86.4) um, which restore the polarity of S3
data flops (``u_residue.s3_data``) for the S4 multiplexers, reads 4.5 to
4.6 mV. Under the virus every one of them switches every cycle.

Two grids were tried, each through clock tree and global route with the
RTL, constraints and settings of r06 otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Grid
     - Placed WNS (ps)
     - Above 100% at placement
     - Clock tree WNS (ps)
     - Global route WNS, repaired (ps)
   * - r06: M5 pairs of 0.12 um at 4.32 um
     - +21.2
     - 18.0%
     - +10.9
     - -8.4
   * - M5 pairs of 0.12 um at 2.16 um
     - +16.7
     - 26.7%
     - -17.5
     - -55.0
   * - r06 pairs, plus 0.024 um pairs midway
     - +21.8
     - 19.1%
     - -13.7
     - -44.4

Both trials stopped at the route stage's gate (setup within 5% of the
period), so neither was routed or measured for drop. Halving the pitch of the
wide pairs took nine of every 45 M5 tracks and congested the columns. The
narrow pairs kept congestion near r06's, but the repaired global route still
lost 36 ps, on S1 to S2 decoder paths (``u_decoder.s2_data_sum``) whose
capture registers, behind the step clock gate, were clocked 42 ps before the
launching S1 registers. The same paths passed in r06 by a few ps, so the
tile's setup margin on them is small, and any change of the placement moves
it by tens of ps.

The drop of each grid was then estimated at placement, without routing: the
placed tile of r06, its grid stripped and redrawn, each instance given its
virus power from sign-off's power report (power/instances.tsv), the kit's
layer and cut resistances, and each rail fed over its M6 straps. The placed
r06 grid reads 4.76 mV on VSS and 4.34 mV on VDD, near sign-off's 4.59 and
3.96 mV on the routed tile, so the estimate ranks grids fairly.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS (mV)
     - VDD (mV)
   * - r06
     - 4.76
     - 4.34
   * - narrow pairs added
     - 3.41
     - 3.24
   * - wide pairs at 2.16 um
     - 2.78
     - 2.78

The narrow pairs would bring the drop to about 0.49% against the 0.6% share.
This estimate is not sign-off's figure, and the script that made it was a
trial outside the flow.

The grid was set back to r06's, and the tile rebuilt to r06's figures
(placed +21.2, clock tree +10.9). The drop stays open in signoff/pending.
The narrow pairs are the next grid to take, once the S1 to S2 paths have
the margin to absorb a new placement. Not tried: spreading the hot cluster
by placement padding, and wider M1 or M2 rails.
