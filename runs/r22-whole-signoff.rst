r22: one make signoff of both levels from a clean checkout
==========================================================

The release run of commit 9b04aa9: a clean clone, with build/ an empty
folder, ran ``make signoff THREADS=8 CPUS=0-7``, that is the flow of both
levels from synthesis to GDS and hand-off, the sign-off command on each
level (``--record``), and the project's own checks. It is the first run that
takes both levels through sign-off and the own checks in one call, on the
layout that carries the final grid, the tiles' clock alignment and the
ECO's hold-buffer recovery (r21).

What changed before the run
---------------------------

Commit 9b04aa9 changes only the ``signoff`` target of the Makefile: the
tile's sign-off (``signoff-tile``, 6 cores on CPUs 8 to 14) runs in the
background while the top's flow and hand-off run on CPUs 0 to 7, since the
top's flow reads only the tile's views; the top's sign-off (8 cores on CPUs
7 to 14) follows once both are done, then the own checks. The status of each
part is kept, so the target fails if any part fails.

Timeline
--------

Started 11:36:49, exit status 0 at 13:47:25 (2 h 10 min 36 s):

- the tile's flow and hand-off, 11:36:49 to 11:40 (GDS at 11:39:30);
- the tile's sign-off, 11:40:05 to 11:57:59 (18 min), beside the top's
  flow, which reached GDS at 11:50:33 and its hand-off at 11:53:16;
- the top's sign-off, 11:58:04 to 13:45:44 (1 h 47 min 40 s);
- the own checks, to 13:47:25.

The top's timing audit (the sdc, exceptions, constrained and clocks checks)
ran both modes side by side from 12:05. Counted from its output, each mode's
first pass over the top's 9,697 inputs was done at about 12:55, and the
second passes ended at 13:42 (func) and 13:45 (shift): about 190 to 205
inputs a minute in each mode, against 26 to 43 in r21, on a machine that ran
nothing else during the audit. The largest sign-off process held about 10
GB (resident, read at 12:40).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hrn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 452 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  exceptions   3 of 3 items passed, 6450 s
   PASS  clocks       10 of 10 items passed, 6450 s
   PASS  constrained  19 of 19 items passed, 6451 s
   PASS  sdc          21 of 21 items passed, 6460 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks, from the same log (``make own-checks``):

.. code-block:: text

   pass  chain_balance  lengths 3196 to 3200 flops, spread 0.1% (limit 5%)
   pass slvt_share_hrn_top: 3.27% of cells SLVT against at most 28%
   pass hold_buffers_hrn_top: hold cells 6.71% of the top's own cell area against under 7%
   flat func fast: setup wns 147.82 tns 0.00 (0 endpoints), hold wns 1.99 tns 0.00 (0 endpoints)
   flat shift fast: setup wns 2771.42 tns 0.00 (0 endpoints), hold wns 1.64 tns 0.00 (0 endpoints)
   flat_timing met, not listed
   skew func slow: worst tile u_tile1 28.81 ps (limit 60), block 53.57 ps (limit 120), 102330 registers (101912 behind clock gates)
   ir_scaled VDD: tile 0.698% + top 2.066% = 2.763% at x1.25 virus power against 3%
   ir_scaled VSS: tile 0.626% + top 2.113% = 2.739% at x1.25 virus power against 3%
   pass ir_scaled: both rails within 3%

Every own check passed: floorplan and scan checks of both levels (chains
within 0.0% in the tile and 0.1% at the top, each top chain entering its
tile's chain first), the scan shift and four-state reset simulations (CHECK
PASS at both levels), cell mix (SLVT 10.16% in the tile and 3.27% at the
top, hold cells 2.71% and 6.71%), flat timing in both modes at SS and FF,
clock arrival spread, the scaled drop and the IR maps. signoff/pending had
no open row before the run and has none after it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20 tile, r21 top)
     - r22, tile
     - r22, top
   * - Sign-off setup WNS at SS
     - tile +12.6 ps, top +8.2 ps
     - +12.6 ps
     - +13.7 ps (ing_data[2552] to g_port[4].u_ingress.main_word[504])
   * - Sign-off hold WNS at FF, func / shift
     - tile +2.0 / +2.0, top +1.9 / +1.6 ps
     - +2.0 / +2.0 ps
     - +1.7 / +1.6 ps
   * - Static drop under the virus, VDD / VSS
     - tile 0.558% / 0.500%, top 1.654% / 1.691%
     - 0.558% (3.91 mV) / 0.500% (3.50 mV)
     - 1.652% (11.57 mV) / 1.691% (11.83 mV, at u_tile6's pins)
   * - Sum of both levels at 1.25 times, VDD / VSS
     - 2.76% / 2.74%
     - 2.763% / 2.739%
     -
   * - Power under the virus
     - tile 74.64 mW, block 732.4 mW
     - 74.64 mW
     - 732.2 mW for the block, of which the tiles 597.1 mW
   * - Cells
     - tile 46,388, top 100,904 placed
     - 46,388 placed, 38,717 after synthesis
     - 100,739 placed (own), 383,021 at all levels
   * - Flat hold at FF, func / shift
     - -2.26 / -2.80 ps (missed)
     - -
     - +1.99 / +1.64 ps
   * - Flat setup at SS
     - +10.92 ps
     - -
     - +10.85 ps
   * - Clock spread at SS, in a tile / across the block
     - 28.8 / 49.9 ps
     - -
     - 28.81 / 53.57 ps
   * - Hold cells of the level's own cell area
     - tile 2.71%, top 6.77%
     - 2.71%
     - 6.71%

The top's sign-off figures agree with those of the ``--only`` run on the
continuous-integration build of 8fa4e9b (r21), and the align stage chose the
same six tiles (u_tile3 and u_tile7 kept their clocks, 3.3 and 2.7 ps
before the top's registers). In sign-off's clocks check the top's 14,572
port registers lay within 15.6 ps of the mean at SS and 10.1 ps at FF in
func mode (at most 32 ps), and within 22.7 ps in shift mode (at most 250
ps); the clock-pin slew was 34.9 ps at TT against 60. The tile's clock skew
in its report was 27.7 ps. The recorded figures went to runs/signoff.csv.

Both IR maps of the top changed with the layout since r20 (the align
stage's buffers and the ECO); the tile's maps came out byte for byte as
committed. The top's maps in doc/images now come from this run: sign-off's
maps of the top (blank over the tiles, which sign-off does not solve inside)
and the maps of the layout tool's network (``make ir-path`` on this build,
after the run, 4 min 15 s), which show the drop at the tiles' pins over the
tile areas. That network reads more than sign-off: its worst VSS path ends
at (5.3, 149.0) um with 13.30 mV (r20: 13.39 mV at the same point), 7.32 mV
of it down the M9 end zone and 3.10 mV along M8 to the landing; its worst
VDD path 14.21 mV at (493.4, 153.1) um, of which M8 4.73 mV and M5 2.74 mV;
from a tile pin 8.49 mV (VDD) and 10.33 mV (VSS). The grid is that of r20,
and its drop tables in r20 and r11 stand.

What was not run, and what ran after
------------------------------------

- ``signoff run --release`` was not run. The project's release is this
  ``make signoff`` run, whose sign-off calls are ordinary whole runs with
  ``--record``.
- ``make pictures`` is not part of ``make signoff``; run on this build after
  it, it drew both levels' pictures byte for byte as committed in
  doc/images, so they stand.
- Continuous integration: ``.ci/run`` on a clean clone of 3409a38 (9b04aa9
  with r22's recorded figures), with an empty HOME and an empty build
  folder, passed 18 of 18 checks in 1,490 s (24 min 50 s).
