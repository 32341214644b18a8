r20: the top's M9 straps by bump column, denser M5 at the band ends
===================================================================

Cause
-----

In r19 the top's worst VSS point (13.66 mV, 1.951%) lay at the north band's
west end, and the drop-path table put 7.0 mV on the end zone's M9 straps and
4.8 mV on M8, from the end zone to the first VSS strap under the middle
row's landing. The M9 mesh was one uniform pattern of 2 um straps on a 3 um
step, centred on the die. Its step does not divide the 50 um bump pitch, so
the landings fell on the straps at three phases, and at one of them a
landing held only four straps of its net: a third of each net's landings,
among them C0R1, the VSS landing that feeds the west end (the east end's
C14R1 held five). The grid generator also left out each end zone's
innermost strap, so the west end zone's last VSS strap stood 9 um from the
landing's first.

Fix
---

Both changes are in ``flow/hrn_top/pdn.tcl``.

1. M9 is drawn in one group of straps a bump column. Each group starts at
   the west edge of its column's landings and holds 16 straps (the last
   column 10, its landings alone), VDD and VSS alternating, so that every
   landing holds five straps of its net. The nets' order turns over after
   the middle column, so that at both ends of the die the landing's outer
   strap is VSS. The end zones beyond the end columns' landings keep their
   all-VSS straps, 2.5 um from the groups: the grid generator dropped an
   end-zone strap that stood 1.0, 1.5 or 2.0 um from a group's strap and
   kept it at 2.5 um. The grid stage now fails if any strap is missing or
   a landing holds fewer than five straps of its net. The bump map lists
   five straps at all 45 sites (VDD on 115 pin shapes, VSS on 110).
2. In the bands beyond the centres of the end bump columns (x below
   34.8 um and above 734.8 um), M5 gets one more VDD and VSS pair between
   each two of the usual pairs, every 2.16 um. After M9 and M8, the band's
   own rails were the largest part of the drop at the west end (2.4 mV on
   M1 and M2 and 1.8 mV on the via stacks up to M5 in the layout tool's
   network, r19).

The ECO stage also changed in this round (``flow/hrn_top/eco.tcl``, see
Flat timing below).

Trials
------

Each trial ran the top from the grid stage on the tile of r19 (``make
flow-route handoff``, 8 threads), then ``signoff run signoff/hrn_top.toml
--only power,ir`` with its own --out.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Flow setup at SS
   * - r19
     - 1.660% (11.62 mV)
     - 1.951% (13.66 mV, north band, west end)
     - +21.7 ps
   * - M9 by column
     - 1.63% (11.38 mV, north edge, x = 69 um)
     - 1.8014% (12.61 mV, same buffer as r19)
     - +21.7 ps (placement unchanged)
   * - M9 by column, M5 at the band ends, ECO as below
     - 1.65% (11.58 mV, north edge, x = 173 um)
     - 1.69% (11.83 mV, at tile 6's pins)
     - +10.5 ps

The first trial left the placement as it was (its placed, routed and final
timing equal r19's), and took the west end from 13.7 to 12.6 mV. With the M5
pairs the west end's worst band cell fell to 10.7 mV, and the worst VSS point
moved to a tile's pins, whose drop went from 12.0 to 11.8 mV. The denser M5
changed global placement, and the clock tree and repairs after it, so the
top's setup at SS came out at +10.5 ps in the flow, where r19 had +21.7 ps.
The worst path is ``egr_ready[0]`` to the egress stage's ``main_valid`` of
port 0, with two hold buffers that the route stage put on it.

The drop along the worst VSS path, from ``make ir-path`` on the layout
tool's network (which reads more than sign-off), before (r19) and after:

.. list-table::
   :header-rows: 1

   * - Layer
     - r19 (mV)
     - r20 (mV)
   * - M1, V1, M2
     - 2.42
     - 1.23
   * - V2 to V5, M5
     - 1.80
     - 0.85
   * - M6 to V8, in the band
     - 1.00
     - 0.81
   * - M9, down the end zone
     - 6.98
     - 7.36
   * - V8, M8, V8, to the landing
     - 4.85
     - 3.15
   * - Total
     - 17.04 at (9.0, 147.4)
     - 13.39 at (5.3, 149.0)

The M8 leg now ends at the landing's outer VSS strap at 19.8 um, where the
first VSS strap under the landing stood at 24.3 um before, and the landing
holds five VSS straps instead of four. The band's rails reach M5 in half the
length. The M9 leg is the same 60 um down the end zone.

Flat timing
-----------

In r19 flat timing missed hold at FF by 1.44 ps (func, 149 endpoints) and
0.81 ps (shift, 86), all at ingress registers. Flat, the port delays count
from the mean clock arrival over all registers, and three quarters of them
are in the tiles, whose clock reads earlier than the top's own registers:
at FF the flat reference arrived 3.0 ps before sign-off's (273.1 against
276.1 ps in the reports of r19). The top's ECO now repairs hold with the
ingress inputs' data 3.5 ps earlier at FF in both modes, and puts the
constraints back before its reports. On the second trial's layout the ECO
inserted 805 hold buffers, where r19's inserted 254, and took the top's hold
cells from 6.49% to 6.77% of its cell area (the placement differs from
r19's, so the share of the earlier inputs in the 805 is not known). Flat
timing missed hold at FF by 1.81 ps at 24 endpoints (func, port 7's
ingress skid registers) and by 2.72 ps at 28 (shift, ``egr_ready[0]`` to
the egress skid register of port 0, which the ECO leaves as it was). For
that layout the flat reference reads about 4 ps before the top's own
mean at FF (tile clock pins at 176.4 ps, the tile's own mean latency
126.9 ps, the top's registers' mean 308.6 ps).

A third attempt went after the flat misses themselves, as an ECO on that
routed top (a trial script, not kept): a flat session listed every end that
missed hold at FF in either mode (48 ends, 4 of them scan inputs inside the
tiles), and an HB1 delay cell went in front of each of the 44 top-level
ends, with incremental global and detailed routing (3.7 minutes, no router
violations). Flat timing on the new top then missed hold at FF by 0.75 ps
at one end in func mode (a tile's first scan flop), but by 3.14 ps at 71
ends in shift mode: the flat reference of the shift mode moved by about
half a picosecond with the new cells, and the tiles' scan inputs were out
of reach. Flat setup at SS fell from +10.92 to +9.54 ps, since some of the
cells went on egress ready paths. Flat timing stays listed. What it needs
is a hold repair that times the top against the flat reference for every
input port in both modes, the tiles' scan inputs included, with margin for
the reference's own movement.

The timing audit
----------------

``signoff run`` of the top with a patience of 12 and ``--only
sdc,exceptions,constrained,clocks`` (its own --out, on the layouts of r19)
ran again from 18:04 on two cores of its own, beside one flow at a time.
After the modes' timing, the func mode's first pass began at 18:34. It
traced the 4,816 outputs within minutes and then the inputs at 40 a
minute, 8,262 of the 9,697 ports by 20:00, as in r19. Each pass so takes
about two hours and the four passes about 8.5 hours, against a whole run's
60-minute time-out. It was stopped at 20:00. The four rows stay 'tool:'.

The release run
---------------

A clean clone of commit a3452b3, with build/ an empty folder, ran ``make
signoff THREADS=8 CPUS=7-14 SIGNOFF_CORES=8`` from 20:02. The tile came out
as in r19 and passed its whole sign-off (SIGNOFF PASS, 27 passed). The
top's whole sign-off failed electrical: seven scan enable pins over the
slew limit at SS, the worst 431 ps against 320, on a net behind three slew
buffers that the route stage put on the scan enable tree. The ECO's slew
repair took only nets named after the tree, so it had held that net. The
run was stopped, and commit 9857898 finds the scan enable's nets from its
port through buffers and inverters instead. In the same build, ``make
flow-route handoff`` then redid the top's ECO stage and what follows it
(only their inputs had changed), and ``make signoff-top own-checks`` ran
from 21:55 to 23:40. ``signoff run --only electrical`` on the same layout
built elsewhere had passed before.

Verdicts
~~~~~~~~

- hrn_tile: **SIGNOFF PASS**, 27 passed (commit a3452b3, whose tile inputs
  equal 9857898's).
- hrn_top: **SIGNOFF OPEN** (not signed off): 25 passed; open: clocks, sdc,
  constrained, exceptions, the timing audit past its 60-minute time-out,
  listed as 'tool:'. ir passes on both rails, and levels passes.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - tile
     - top
   * - Setup WNS at SS (ps)
     - +12.6
     - +8.2 (flow +10.5)
   * - Hold WNS at FF, func / shift (ps)
     - +2.0 / +2.0
     - +1.9 / +1.6
   * - Static drop at the virus power, VDD
     - 0.558% (3.91 mV)
     - 1.65% (11.58 mV, north edge, x = 173 um)
   * - Static drop at the virus power, VSS
     - 0.500% (3.50 mV)
     - 1.69% (11.83 mV, at tile 6's pins)
   * - Power under the virus (mW)
     - 74.64
     - 732.4, of which the eight tiles 597.1
   * - Cells
     - 46,388
     - 100,904 placed (own), 383,021 at all levels

Sign-off's top setup (+8.2 ps) is below the +10 ps that this round aimed
for, and below r19's +23.1 ps; its worst path is the same egress ready path
as the flow's. The scaled sum at 1.25 times the virus power is 2.76% (VDD)
and 2.74% (VSS) against 3%.

Own checks in the run: floorplan, scan, reset and cell mix checks pass (top
hold cells 6.77%, SLVT 3.26%), clock arrival spread 28.8 ps in a tile and
49.9 ps across the block at SS, scaled IR passes. Flat timing misses hold
at FF by 2.26 ps at 27 endpoints (func) and 2.80 ps at 37 (shift), listed.

A clean clone of commit 9857898 passed ``.ci/run`` with an empty HOME, 18
of 18, in 60 minutes; one of a3452b3 passed it too, in 58 minutes.
