# bagamoyo-hrn

bagamoyo-hrn is the header resize network of an eight-port 6.4 Tb/s SIIT
translator. For each packet the header editor upstream marks how many bytes
its header grew or shrank (-48 to +48). The block opens or closes that gap at
the packet's start and repacks the 512-bit segmented stream so that output
words stay full. Each 800GbE port has a hardened tile (hrn_tile, eight in a
row), and the top (hrn_top) holds the ports' staging registers and the
extractor and responder of in-band configuration packets. The target is
ASAP7 at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C.

![Routed top: eight tiles in a row between the ingress band (north) and the egress band (south), under the M8 and M9 meshes](doc/images/hrn_top_routed.png)

The block is **not signed off**. The RTL is frozen at commit f0a9128. Both
levels are routed and streamed at full size. In release run r20 (a clean
checkout of commit a3452b3 through the tile's sign-off, then commit 9857898,
whose ECO stage repairs the scan enable's slew, for the top) the tile is
**SIGNOFF PASS** and the top is **SIGNOFF OPEN**: every check passes but
sign-off's timing audit of the top (sdc, exceptions, constrained, clocks),
which cannot finish within a run's time-out and stands as four 'tool:'
rows. See Release and Status.

## Targets and results

Layout, sign-off and own-check figures come from the release run r20
(runs/r20-top-grid-columns.rst): the tile from a clean clone of commit
a3452b3, the top from commit 9857898 in the same build. Commits after
9857898 change only documents, pictures, the pending list and the recorded
figures. Bench figures come from the RTL of f0a9128 with the bench of that
commit, as sign-off ran it in r20. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +12.6 ps, top +8.2 ps; flat +10.9 ps | r20 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +2.0 ps, top +1.6 ps (both modes, every corner); flat -2.26 ps at 27 ends (func) and -2.80 ps at 37 (shift) at FF, missed | r20 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels | r20 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs) | r20 |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r20 |
| Scan chain balance | within 5% | tile 0.04%, top 0.12% | r20 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at the tile | r20 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r20 |
| SLVT share | at most 28% of cells | tile 10.2%, top 3.3%, block 8.7% | r20 |
| Hold buffers | under 7% of cell area | tile 2.71%, top 6.77% of its own cell area | r20 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 28.8 ps in a tile, 49.9 ps across the block (flat, SS) | r20 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.558% (VDD), 0.500% (VSS); top 1.65% (VDD), 1.69% (VSS); sum at 1.25x 2.76% (VDD), 2.74% (VSS) | r20 |
| Power under the virus | | tile 74.6 mW, block 732 mW | r20 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r20 |
| Top's own logic | planned 30,000 cells | 74,408 cells after synthesis | r20 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others, from r20); sign-off's own maps of the
top are blank over the tiles, and the maps of the layout tool's network
(hrn_top_VSS_ir_network.png, hrn_top_VDD_ir_network.png) show the tiles'
pins over the tile areas as well as the bands.

## Release

Release 1.1 is commit 9857898. Its tile was built and signed off from a
clean checkout of a3452b3 (`make signoff`, whose tile inputs are the
same); the top's whole sign-off in that run failed on the scan enable's
slew, and the top was then rebuilt from its ECO stage at 9857898 in the same
build and signed off again (`make signoff-top own-checks`), run r20.

| Level | Verdict | Figures |
|---|---|---|
| hrn_tile | SIGNOFF PASS (27 passed) | setup +12.6 ps, hold +2.0 ps, drop 0.558% / 0.500%, 74.6 mW, 46,388 cells |
| hrn_top | SIGNOFF OPEN, not signed off: open sdc, exceptions, constrained, clocks ('tool:') | setup +8.2 ps, hold +1.6 ps, drop 1.65% / 1.69%, 732 mW for the block |

`signoff run --release` was not run, since the top is not PASS. The release
goes out from this routed database (the hand-off of `make handoff`), and
the top is not signed off. Rows in signoff/pending at the release:

- hrn_top:sdc, exceptions, constrained, clocks ('tool:'): the timing audit
  traces every port one at a time, twice in each mode; run alone on a core
  of its own the inputs went at 40 a minute (r20, as in r19), so the four
  checks need about 8.5 hours against the 60-minute time-out. The early
  check of the placed top passes sdc, constrained and exceptions in CI.
- flat_timing: hold at FF -2.26 ps (func) and -2.80 ps (shift).

## Status

Done: the specification (doc/interface.rst) with the plan, the review table
and the integration notes with the bump map (doc/), the reference model and
the self-checking testbench (tb/; every mutant survivor of the last runs
killed or shown to have no effect at the ports, r15), the RTL at SLOTS = 4
(rtl/), constraints for the func and shift modes (constraints/), synthesis,
floorplan, power grid, scan insertion, placement, clock trees, routing, ECO,
GDS and hand-off views at both levels (flow/), the scan chain files and the
scan shift simulation, the four-state reset check, equivalence of both final
netlists with the RTL, flat timing and clock arrival spread, the cell mix
checks, the scaled IR check, the IR maps and the drop-path tables, and the
release run from a clean checkout.

Closed in this round (r20): the top's static drop. The M9 straps are drawn
in one group for each bump column, aligned to its landings, so that every
landing holds five straps of its net and the end landings' outer VSS strap
lies next to the end zone's straps, and the bands beyond the end columns
have M5 twice as dense. The top's VSS drop went from 1.951% to 1.69% and
VDD from 1.660% to 1.65%, and the scaled sums are 2.76% and 2.74% against
3%. Earlier (r18, r19): the tile's VSS drop, the tile's scan enable slew,
the top's hold cells and its level check.

Open, each in signoff/pending with its figure:

- sdc, exceptions, constrained and clocks at the top: sign-off's timing
  audit cannot finish in a run's time ('tool:', rates in r16, r19 and r20).
- Flat timing misses hold at FF by 2.26 ps (func, 27 ends) and 2.80 ps
  (shift, 37 ends), where the port delays count from the mean over the
  tiles' registers too, which reads about 4 ps earlier at FF than the top's
  own. Three attempts missed it (r18, r20); the top's hold repair now times
  the ingress inputs 3.5 ps earlier at FF.

The top's setup at SS in sign-off is +8.2 ps, met but below the +10 ps that
this round aimed for: the denser M5 at the band ends moved the placement,
and the worst path is an egress ready input with two hold buffers (r20).

Noticed and left: the top's own logic is 74,408 cells against the plan's
30,000 (within the size limit); the design waits for the next packet end
before it sends a pending response behind a data packet that a wholly
removed packet cut, so a response could wait as long as traffic stops there
(r15); the tile's and the top's hold at the fast corner are met by 2 ps or
less in sign-off; the top's hold cells are 6.77% of its cell area, near the
7% limit; sign-off's rtl check of the tile (its synthesized
netlist against the RTL) noted one of 29,450 compare points settled by
20,000 random cycles rather than a proof (u_ctrl.step[23]).

## Use

The test command is `make ci`, which continuous integration runs
(scripts/ci.sh): sign-off's lock, design, bench, mutant and coverage checks
at both levels, the full-size flow through detailed routing, GDS and
hand-off at both levels, routed setup, hold and router DRC against
signoff/pending, the early sign-off check of each placed layout, the
floorplan and scan check, the lane toggle, scan shift and reset checks,
the cell mix checks, flat timing and clock arrival spread, and equivalence
of each final netlist with its RTL. It ends with a line `N passed, N
failed`.

| Command | What it does |
|---|---|
| `make flow-route` | both levels from synthesis to GDS, the tile's views in between |
| `make handoff` | netlists, SPEF, constraints, GDS, the bump map and the tile's LEF and Liberty in build/LEVEL/handoff |
| `make scan-chains-tile`, `scan-chains-top` | the scan chain files of the hand-off |
| `make signoff` | the flow and hand-off, the sign-off command on both levels (`--record`), then the project's own checks |
| `make own-checks` | floorplan, scan, reset, cell mix, flat timing, skew, scaled IR and IR maps |
| `make ir-path` | the drop along each rail's worst path, layer by layer, at both levels |
| `make equivalence-tile`, `equivalence-top` | proves the final netlist equal to the RTL |
| `make pictures` | pictures of the routed levels |

Build results go to build/, which may be a link to a cache folder.

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a place-and-route tool that takes OpenROAD's commands, a simulator
and an equivalence checker (tools/README.rst names them, their versions and
the steps each runs), the open OpenROAD build (extraction after routing,
checks and pictures), ngspice (drop-path tables), Verilator (through
sign-off), KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at /opt/orfs/flow/platforms/asap7.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SLOTS in hrn_pkg |
| tb/ | reference model, testbench and its README |
| tests/ | lane toggle, scan shift and reset checks |
| doc/ | interface specification, plan, review table, integration notes, pictures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts per level and stage |
| tools/ | synthesis script, tool recipes and hooks, their versions |
| scripts/ | the project's checks and CI driver |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| runs/ | table of runs, their records, and sign-off's recorded figures |
