r14: hold at the top's ports on sign-off's parasitics
=====================================================

The top's ingress inputs (``ing_data``, ``ing_valid``, ``ing_seg_*``) are captured by the ingress
staging registers of each port. Their port delays count from the mean clock arrival of a tree about
300 ps deep at FF, with 5% derates on both clock paths and 8 ps of hold uncertainty, so each input
needs 40 to 70 ps of hold delay. r10 left hold missed at FF in sign-off, by 6.7 ps in func (470
endpoints) and 8.4 ps in shift (868), and by 2.0 ps at TT in shift (9 ``egr_ready`` endpoints).
All runs here are on the layout of 29cb98f, rebuilt in this folder with the same result (the routed
database had the same content hash), and with the grid of that commit.

Cause
-----

The route stage repaired hold, and reported its last figures, on the layout tool's own extraction.
That extraction reads the clock of the ingress staging registers about 11 ps earlier than sign-off,
so the route stage's +1.9 ps was -7.7 ps on sign-off's parasitics. The open OpenROAD build's
extraction of the routed DEF, with the kit's cut resistances on the via layers, gives the same
capture clock as sign-off (322.6 ps on ``g_port[7].u_ingress.skid_word[224]`` at FF).

A second, smaller gap came from the ECO session itself. With every corner in one mode, the
constraints place the port delays at a reference pin chosen to suit all corners together, while
sign-off times each mode and corner in a session of its own. At FF that pin was 1.2 ps later than
sign-off's, which made every port path look 1.2 ps better.

Fix
---

- The routed and the final layouts are extracted by the open build (``flow/common/extract.tcl``,
  rule ``%.spef`` in the Makefile). tools/README.rst gives which extraction serves which step.
- The ECO (``flow/hrn_top/eco.tcl``) reads ``routed.spef`` and times func and shift at FF, TT and
  SS, each mode and corner as a mode of its own with one scene (``flow/hrn_top/modes.tcl``). The
  constraints of each are read after its parasitics, fast corner first, so that the reference pin
  at FF is chosen from that corner alone. The reference pin then lies 0.6 ps from sign-off's at FF
  (sign-off picks another pin from its own extraction).
- Hold is repaired there with ``repair_timing -hold``, a hold margin of 1.5 ps and a setup margin of
  8 ps, padding only the ends that miss the margin (tools/hooks/hold_repair.tcl), with HB1xp67
  allowed beside HB3xp67 and HB4xp67. The touched nets are routed again incrementally (global
  route with ``-start_incremental`` and ``-end_incremental``, then detailed route). The margin covers the 0.6 ps of the reference pin and 0.6 ps that the reroute
  took off.
- A new stage ``timing`` (``flow/hrn_top/timing.tcl``, target ``final.timing.rpt``) reports the
  final layout on ``final.spef`` in the same way. ``eco.log`` joins the ECO session's log
  (``eco_repair.log``) and this one, so that the routed check of CI reads the router's last count
  and the final figures from it.
- The route stage no longer extracts or reports. Its repair rounds and the wiring check, which are
  the layout tool's own commands, are hooks in tools/hooks (commit ee4767d).

The flow of commit ced9777 rebuilt the same final database (same content hash) as the run below.

ECO log, routed layout on the open extraction::

  hold buffers: 11926, 1049.8 um2 of 16150.2 um2 (6.50%)
  routed func_fast: setup wns 163.9 hold wns -6.1
  routed func_typical: setup wns 117.6 hold wns 0.9
  routed func_slow: setup wns 22.1 hold wns 4.7
  routed shift_fast: setup wns 270.1 hold wns -7.7
  routed shift_typical: setup wns 176.2 hold wns -2.3
  routed shift_slow: setup wns 9.5 hold wns 4.7
  [INFO RSZ-0046] Found 1259 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1267 hold buffers.
  hold buffers: 13193, 1124.0 um2 of 16225.8 um2 (6.93%)

Timing stage, final layout on its own extraction::

  final func_fast: setup wns 155.3 hold wns 1.7
  final func_typical: setup wns 103.8 hold wns 5.2
  final func_slow: setup wns 12.0 hold wns 4.7
  final shift_fast: setup wns 270.0 hold wns 1.1
  final shift_typical: setup wns 176.4 hold wns 4.8
  final shift_slow: setup wns 9.5 hold wns 4.7

The detailed route of the ECO ended with no violation, and the timing stage found no slew or
capacitance violation.

Sign-off on the final layout (``build/so-eco1``, 46 minutes) passed all 36 timing items::

  FAIL  slack        36 of 37 items passed, 2738 s
          fail pending/*: nothing fails under the pending row hrn_top:slack: remove the row
  figures: period_ns=0.64 setup_slack_ns=0.007913 hold_slack_ns=0.00162

The one failed item is the pending row hrn_top:slack, which must now be removed. Its worst hold
paths are +1.6 ps at FF in shift (``ing_data[3210]`` to ``g_port[6].u_ingress.main_word[138]``),
+1.7 ps at FF in func and +4.7 ps at TT in shift. The flow's timing stage read 0.5 ps less at FF in
shift (+1.1 ps), and the same at the other corners to 0.1 ps. Setup reads 1.6 ps better in the
flow (+9.5 against +7.9 ps, on the reset input's bound in shift at SS), since there the slow
corner's reference pin is chosen after the faster corners'.

Flat timing
-----------

Flat, the port delays count from the mean over all 102,330 registers, three quarters of them in the
tiles, so the tiles' extraction moves the reference of every port. On the open build's SPEF of both
levels, flat timing meets hold at FF in both modes (+1.71 ps func, +1.41 ps shift) and setup at SS
(+8.62 and +9.03 ps), and the clock arrival spread is 28.0 ps in a tile and 41.2 ps across the block.
On the hand-off SPEFs, which handoff.tcl writes from the layout tool's extraction, the reference
pin's clock reads 4.8 ps earlier (296.3 against 301.1 ps in shift at FF), and 12 ingress endpoints
miss by up to 1.26 ps in shift (``build/flat-handoff``). The hand-off SPEF of both levels should
come from the open build; ``handoff.tcl`` and the tile's flow were not changed here.

Before and after
----------------

Slack in ps. Sign-off figures come from ``signoff run signoff/hrn_top.toml -j 1 --only slack`` with
``--out build/so-before`` and ``build/so-eco1``. Flat timing is ``make flat-timing`` with the open
build's SPEF of both levels (``FLAT_TOP_SPEF=build/hrn_top/final.spef
FLAT_TILE_SPEF=build/hrn_tile/final.spef``, the tile's extracted from its final DEF by
flow/common/extract.tcl), in ``build/flat-open``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route stage of 29cb98f)
     - After (ECO of ced9777)
   * - Sign-off hold, func FF
     - -6.7 (470 endpoints)
     - +1.7 (worst path inside the responder; ports better)
   * - Sign-off hold, shift FF
     - -8.4 (868)
     - +1.6 (``ing_data[3210]``)
   * - Sign-off hold, shift TT
     - -2.0 (9)
     - +4.7
   * - Sign-off setup (shift SS, ``rst_n`` to the reset synchronizer)
     - +7.5
     - +7.9
   * - Flow, hold on the layout tool's extraction
     - +1.9
     - not reported
   * - Flow, hold on the open extraction (worst of six scenes)
     - -7.7
     - +1.1
   * - Flat timing, hold at FF (func / shift), open build's SPEF
     - not run
     - +1.71 / +1.41
   * - Flat timing, hold at FF (func / shift), hand-off SPEF of the layout tool
     - -1.3 / -3.3 (r07)
     - +0.75 / -1.26 (12 endpoints)
   * - Flat timing, setup at SS (func / shift), open build's SPEF
     - not run
     - +8.62 / +9.03
   * - Hold cells (``make check-cells-top``)
     - 11,926, 1,049.8 um2, 6.50%
     - 13,193, 1,124.0 um2, 6.93%
   * - Router DRC
     - 0
     - 0

Clock arrival of the port registers
-----------------------------------

On the routed layout and the open extraction, the registers on port paths lie from -15.0 to
+24.8 ps around the mean at SS and from -11.6 to +20.0 ps at FF. Sign-off allows 30 ps. The 9,600
ingress word registers (``main_word``, ``skid_word``), which capture the inputs that need the hold
cells, sit on the mean (on average +4.0 ps at SS and -0.3 ps at FF). They are 38% of the top's
25,578 registers, so moving them earlier by some amount moves the mean by 38% of it, and the other
port registers later against the mean by as much. The latest of those are already +24.8 ps at SS
(``g_port[7].u_responder.full`` and ``wait_count``, behind clock buffers that the route stage's
repair added, and the ``main_valid``, ``skid_valid`` and ``ready_reg`` registers of port 5 on a
small leaf). That leaves about 5 ps, so the word registers could move by about 13 ps at SS, 8 ps
against the mean, or about 5 ps at FF.

One trial moved the clock gates of the skid registers one level up the tree in the clock tree
stage, port by port, keeping a port's gate where its skid registers would fall more than 25 ps
before the mean at either corner. Five ports moved (0, 2, 4, 5 and 7). After routing, the port
registers lay from -16.2 to +12.0 ps around the mean at FF and from -21.4 to +22.9 ps at SS. The
repair rounds of the route stage then inserted 21,530 hold cells (10.66% of the top's own cell
area) against 11,926, and the routed layout met hold on the open extraction by 0.6 ps before any
ECO. The shift was therefore not taken into the flow, and the hold need at the ports is as before.
Why the route stage's repair padded so much more was not traced; the trial's change is not
committed.

Stage run times
---------------

On three cores, with a sign-off run or trials sharing them: route stage 5 min 23 s, extraction
of ``routed.def`` 1 min 46 s, extraction of ``final.def`` 1 min 41 s. The ECO in six modes, the
final extraction and the timing stage took 8 min 50 s together (82 s and 23 s of tool commands in
the two layout sessions). An ``--only slack`` sign-off run took 41 and 46 minutes on ``-j 1``.

Not run
-------

- Sign-off's whole run, and its ``clocks`` check, which judges the port registers' window; the
  window was read from the flow's own report only.
- Sign-off's gate-level and electrical checks on the new layout. The project's own checks of the
  final top were run: equivalence with the RTL (``make equivalence-top``, EQUIVALENT, exit 0), the
  scan shift simulation (``make check-scan-top``, 32 chains of 3,196 to 3,200 flops, CHECK PASS)
  and the reset check (``make check-reset-x-top``, CHECK PASS).
- The tile, which this change leaves as it is; its route and ECO scripts still call the layout
  tool's own commands.
- The pending list was not edited. The row hrn_top:slack must be removed (sign-off fails on it
  now), and the row flat_timing holds the figures of r07, while the hand-off SPEFs now miss by
  1.26 ps at 12 endpoints in shift.
- The grid of the parallel work. The method reads whatever DEF the route stage writes and does not
  depend on the grid, but its figures here are those of the grid of 29cb98f.
