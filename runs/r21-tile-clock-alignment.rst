r21: the tiles' clocks aligned to the top's registers, hold buffers off the slowest paths, and the top's whole sign-off with its timing audit
=============================================================================================================================================

Three things happened in this round: the top's whole sign-off ran with a
patience of 12 on the layouts of release run r20, so that its timing audit
could finish; an align stage between the top's route and ECO stages clocks
each tile's registers to the top's mean, the fourth attempt at flat timing;
and the ECO takes hold buffers off the slowest paths at SS where hold no
longer needs them, for the top's setup margin.

The top's whole sign-off with its timing audit
----------------------------------------------

The four checks that read sign-off's timing audit (sdc, exceptions,
constrained, clocks) had passed the early check of the placed top in every
CI run but had never finished in a whole run: the audit traces each of the
top's 9,697 ports one at a time, before and after the path exceptions, in
each mode, and its tools' time-out is an hour (r16, r19, r20). The top's
sign-off configuration now has ``patience = 12`` (commit 300a275), which
multiplies every tool's time-out, and ``make signoff-top`` with 8 cores ran
on the build of release run r20 (a clean clone of a3452b3, its top rebuilt
from the ECO stage at 9857898; 300a275 changes only the configuration).
With 8 cores the two modes' audits ran side by side (in r19 and r20 they
had run one after the other).

- Started 00:37, audits of both modes from 00:51, the first passes over all
  ports done at about 02:58, the second passes at 04:58 (func) and 05:00
  (shift); verdict at 05:00, 4 h 24 min in all; its largest process held 14.7 GB.
- The outputs took minutes in each pass; the inputs went at 26 to 43 a
  minute, slower while a flow and continuous integration ran beside it.
- Verdict: ``SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``.

Excerpt of the run's log (``build/signoff/hrn_top``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 844 s
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 5889 s
   PASS  exceptions   3 of 3 items passed, 15777 s
   PASS  clocks       10 of 10 items passed, 15780 s
   PASS  constrained  19 of 19 items passed, 15781 s
   PASS  sdc          21 of 21 items passed, 15796 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup +8.2 ps at SS (egr_ready[0] to g_port[0].u_egress.
main_valid), hold +1.6 ps at FF; port registers within 15.6 ps of the mean
at SS, 10.2 ps at FF, against 32 ps; clock-pin slew 34.9 ps at TT against
60; 8 exceptions, each with its reason and matching paths; drop 1.654% (VDD)
and 1.691% (VSS); 732.4 mW for the block under the virus. Its figures went
to runs/signoff.csv (--record). The four 'tool:' rows leave the pending
list: with this patience the audit finishes inside its time-out.

Flat timing: cause
------------------

The constraints place the port delays at the mean clock arrival of the
registers (the sign-off command's ``at_mean_arrival``). In the top's own
timing and in sign-off, the mean is over the top's 25,578 registers, the
tiles being timed by their views; in flat timing it is over all 102,330,
and 76,752 of them are the tiles'. A flat clock measurement of the routed
top of r20 (``flow/hrn_top/flat_clock.tcl``: the top's netlist and
parasitics, each tile from its hand-off netlist and SPEF) gave:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Top's mean
     - Flat mean against it
     - Each tile's registers against the top's (u_tile0 to u_tile7)
   * - func, FF
     - 308.6 ps
     - -6.7 ps
     - -13.6, -14.8, -10.3, -3.3, -6.3, -12.4, -8.1, -2.7
   * - shift, FF
     - 313.7 ps
     - -6.7 ps
     - -3.8, -5.1, -0.5, -9.2, -12.2, -18.3, -14.0, -8.5
   * - func, SS
     - 507.6 ps
     - -9.5 ps
     - -17.9, -19.0, -11.7, -6.9, -9.7, -18.9, -7.6, -9.7

So every input's hold check counted from a reference 6.7 ps earlier at FF in
flat timing than in the top's own, while the ECO's repair had assumed 3.5 ps
(set from r19) and only for the ingress inputs. Compared endpoint by endpoint
on the layouts of r20, the ingress registers read 6.6 ps worse in flat timing
(+4.34 ps in the top's timing, -2.26 ps flat, for the worst). The three
earlier attempts are in r18 and r20.

Fix
---

``flow/hrn_top/align.tcl``, a new stage between route and ECO, reads the
flat clock measurement of the routed top and puts one clock buffer (the
tree's LVT buffers, BUFx2 to BUFx12f) at each tile's clk pin, across from the
pin, choosing the size whose added delay at FF in the top's timing comes
nearest to the tile's distance from the top's mean; a tile for which even
the nearest size would miss by more than it stands keeps its clock. The
layout is then legalized, routed again and extracted (``aligned.spef``), and
measured flat again (``aligned.clock.txt``). The paths from the tiles to the
egress registers, the ones that needed the most hold delay, gain as much
hold slack as their tile moved; the paths into the tiles had at least 15 ps
of hold slack at FF in the top's timing before.

``flow/hrn_top/eco.tcl`` loads the aligned stage, and its hold repair times
every input (ingress, egress ready, scan in) earlier at FF in each mode by
the measured distance of the flat mean before the top's, and by 1 ps for the
mean's movement in the ECO's reroute, in place of the fixed 3.5 ps on the
ingress inputs alone.

Trial
-----

On the layouts of r20 (the release build, copied), ``make flow-route
handoff`` with 4 threads redid the top from the align stage, then ``make
flat-timing check-clock-skew check-cells-top`` and ``signoff run
signoff/hrn_top.toml --only slack,electrical`` with its own --out.

Align stage: u_tile0 BUFx8 (+14.0 ps in the top's timing against 13.6
wanted), u_tile1 BUFx3 (+14.7 for 14.8), u_tile2 BUFx6f (+9.7 for 10.3),
u_tile4 BUFx12f (+9.2 for 6.3), u_tile5 BUFx12 (+12.1 for 12.4), u_tile6
BUFx10 (+8.0 for 8.1); u_tile3 (3.3 ps early) and u_tile7 (2.7) kept their
clocks, since the fastest buffer would have moved them 5.9 and 6.1 ps past
the mean. Routed with no violation and no wiring fault.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat mean against the top's
     - Each tile's registers against the top's (u_tile0 to u_tile7)
   * - func, FF
     - +0.3 ps
     - +1.3, +0.5, +1.2, -3.2, +3.5, +0.9, +1.6, -2.5
   * - shift, FF
     - +0.3 ps
     - +11.1, +10.3, +11.0, -9.0, -2.3, -5.0, -4.3, -8.4
   * - func, SS
     - +2.4 ps
     - +8.3, +13.9, +8.2, -6.8, +6.2, +1.7, +4.0, -9.6

In shift mode the tiles' clocks arrive in another order (the scan clock's
path from the clock mux), so u_tile0 to u_tile2 now lie 10 to 11 ps after the
top's registers there; their scan inputs take that as hold delay in the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (release)
     - Trial
   * - Flat mean against the top's, func FF
     - -6.7 ps
     - +0.3 ps
   * - ECO's flat lead (func, shift)
     - 3.5 ps, ingress only
     - 1.0, 1.0 ps, all inputs
   * - Hold buffers the ECO inserted
     - 805
     - 637
   * - Hold cells of the top
     - 6.77%
     - 6.71%
   * - Flow setup at SS, hold at FF
     - +10.5, +1.7 ps
     - +11.9, +1.6 ps
   * - Sign-off setup at SS, hold at FF (``--only slack``)
     - +8.2, +1.6 ps (whole run)
     - +9.8, +1.6 ps; slack 36 of 36, electrical 13 of 13
   * - Flat setup at SS
     - +10.92 ps
     - +7.43 ps
   * - Flat hold at FF, func
     - -2.26 ps (27 ends)
     - +1.99 ps
   * - Flat hold at FF, shift
     - -2.80 ps (37 ends)
     - +1.64 ps
   * - Clock spread across the block, SS and FF
     - 49.9, 43.9 ps
     - 53.6, 38.1 ps

Flat setup fell by 3.5 ps because the flat mean at SS now lies 2.4 ps after
the top's (it lay 9.5 ps before); the worst flat setup path is still an input
path. The top's worst sign-off setup path is again egr_ready[0] to port 0's
egress main_valid (+9.8 ps), with a route-stage hold buffer and delay cell on
it; sign-off's port paths count the 5% derates on the whole clock latency,
with no credit for the common trunk.

Setup: hold buffers off the slowest paths
-----------------------------------------

On the aligned layout the top's worst sign-off setup path was again
egr_ready[0] to port 0's egress main_valid, +9.8 ps at SS. Its tail carried
a route-stage hold buffer (HB1xp67) and a BUFx2 hold buffer, 59 ps at SS
together, while the worst hold path through them had 28.1 ps of slack at FF:
the short branch into the same AO32 had been padded on its own by a later
repair. Sign-off's port paths count the 5% derates on the whole clock
latency, with no credit for the common trunk, so these input paths are
tight both ways.

``flow/hrn_top/eco.tcl`` now judges, after the hold repair, each hold buffer
on a path under 15 ps at SS in the flow's timing (about 2 ps above
sign-off's), one at a time: it goes if the worst hold path of every path
group through it, in the fast and typical scenes of both modes with the flat
lead still applied, keeps the hold margin (1.5 ps) and 1 ps more once its own
delay is taken off. A first version took only the first path group's path
and left shift-mode hold at -7.4 ps in the flow; it was not kept.

Of six such buffers, three went (hold12659 with 3.5 ps left, hold57275 with
7.7, hold53237 with 9.3); hold57585 (2.4 ps left) and two whose removal
would break hold stayed. Trial on the aligned layout, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aligned, before
     - With the recovery
   * - Flow setup at SS, hold at FF
     - +11.9, +1.6 ps
     - +15.1, +1.6 ps
   * - Sign-off setup at SS, hold at FF (``--only slack,electrical``)
     - +9.8, +1.6 ps
     - +13.7, +1.6 ps; slack 36 of 36, electrical 13 of 13
   * - Sign-off's worst setup paths at SS
     - egr_ready[0] to g_port[0].u_egress.main_valid
     - ing_data[2552] to g_port[4].u_ingress.main_word[504], then two more
       ingress paths at +13.9 ps
   * - Flat setup at SS
     - +7.43 ps
     - +10.85 ps
   * - Flat hold at FF, func and shift
     - +1.99, +1.64 ps
     - +1.99, +1.64 ps
   * - Hold cells of the top
     - 6.71%
     - 6.71% (12,307 cells)

Continuous-integration runs of clean clones of d53d137 (65 minutes) and of
8fa4e9b (51 minutes), 8 threads, passed 18 of 18 checks; they rebuilt both
levels and gave the same align-stage choices, ECO figures, flat timing and
hold cells as the trials (the clock spread across the block at SS read
53.57 ps against the trial's 53.56).

Sign-off of the layout of 8fa4e9b, all but the audit and DRC
-------------------------------------------------------------

On the continuous-integration build of 8fa4e9b (a clean clone, 8 threads;
its tile is byte for byte the tile of r20, so the tile's PASS report of r20
was placed beside it for the level check), ``signoff run
signoff/hrn_top.toml --only design,size,placement,structure,crossings,grid,
macros,equiv,rtl,parasitics,electrical,slack,corners,lvs,power,gatesim,
routing,ir,levels,goals -j 14`` with its own --out took 27 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 406 s
   PASS  electrical   13 of 13 items passed, 670 s
   PASS  slack        36 of 36 items passed, 681 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  lvs          7 of 7 items passed, 1187 s
   PASS  power        4 of 4 items passed, 1267 s
   PASS  routing      6 of 6 items passed, 1581 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        1 of 3 items passed, 0 s
   SIGNOFF FAIL hrn_top (not signed off): 19 passed; failed: goals; not run: lock, bench, coverage, mutants, frozen, antenna, drc, clocks, sdc, constrained, exceptions, rebuilt, faults, record

All 19 chosen checks but goals passed: setup +13.7 ps at SS, hold +1.6 ps
at FF, drop 1.652% (VDD) and 1.691% (VSS), 732.2 mW. The goals check
passed the die area and had no figure for its two bench goals, since the
bench was not among the chosen checks (continuous integration ran the bench
at both levels on this commit, and the RTL is that of the release).

What was not run
----------------

- The top's whole sign-off on the aligned layout with the recovery: its
  DRC and the timing audit's four checks are not run (the rest ran with
  --only, above). It is the next whole run. A broader
  ``--only`` run on the continuous-integration build of db672ee was stopped
  during its timing sessions: beside the whole sign-off and a flow trial the
  machine ran out of memory, which killed the trial's ECO (it was run
  again), and the whole sign-off had to be kept.
- The tile is unchanged.
