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
levels are routed and streamed at full size, and release 1.0 was run once
from a clean checkout of commit 4458a5e (`make signoff`, run r19): the tile
is **SIGNOFF PASS**; the top is **SIGNOFF FAIL**, on its static VSS drop
(1.951% against 1.8%, at the north band's west end), and open on its timing
audit, which the sign-off command cannot finish in a run's time (four
'tool:' rows). See Release and Status.

## Targets and results

Layout, sign-off and own-check figures come from the release run r19: a
clean clone of commit 4458a5e, `make signoff` once (runs/r19-release-run.rst).
Commits after 4458a5e change only documents and the pending list. Bench
figures come from the RTL of f0a9128 with the bench of that commit, as
sign-off ran it in r19. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +12.6 ps, top +23.1 ps; flat +10.9 ps | r19 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +2.0 ps, top +1.6 ps (both modes, every corner); flat -1.44 ps at 149 ends (func) and -0.81 ps at 86 (shift) at FF, missed | r19 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels | r19 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs) | r19 |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r19 |
| Scan chain balance | within 5% | tile 0.04%, top 0.12% | r19 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at the tile | r19 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r19 |
| SLVT share | at most 28% of cells | tile 10.2%, top 4.0%, block 8.9% | r19 |
| Hold buffers | under 7% of cell area | tile 2.71%, top 6.12% of its own cell area | r19 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 28.8 ps in a tile, 56.3 ps across the block (flat, SS) | r19 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.558% (VDD), 0.500% (VSS); top 1.660% (VDD), 1.951% (VSS), missed; sum at 1.25x 2.772% (VDD), 3.064% (VSS), missed | r19 |
| Power under the virus | | tile 74.6 mW, block 731 mW | r19 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r19 |
| Top's own logic | planned 30,000 cells | 74,408 cells after synthesis | r19 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others, from r19); sign-off's own maps of the
top are blank over the tiles, and the maps of the layout tool's network
(hrn_top_VSS_ir_network.png, hrn_top_VDD_ir_network.png) show the tiles'
pins over the tile areas as well as the bands.

## Release

Release 1.0 is commit 4458a5e, made by `make signoff` from a clean
checkout with build/ empty, in 166 minutes (run r19).

| Level | Verdict | Figures |
|---|---|---|
| hrn_tile | SIGNOFF PASS (27 passed) | setup +12.6 ps, hold +2.0 ps, drop 0.558% / 0.500%, 74.6 mW, 46,388 cells |
| hrn_top | SIGNOFF FAIL, not signed off: failed ir (VSS drop 1.951%); open sdc, exceptions, constrained, clocks ('tool:') | setup +23.1 ps, hold +1.6 ps, drop 1.660% / 1.951%, 731 mW for the block |

`signoff run --release` was not run, since the top is not PASS. The release
goes out from this routed database (the hand-off of `make handoff`), and
the top is not signed off. Rows in signoff/pending at the release, with
their figures (the rows for the top's drop and the scaled sum were added
after the run):

- hrn_top:sdc, exceptions, constrained, clocks ('tool:'): the timing audit
  traces every port one at a time, twice in each mode; on these layouts
  the inputs went at about 40 a minute, so the four checks need about 8.5
  hours against the 60-minute time-out. The early check of the placed top
  passes sdc, constrained and exceptions in CI.
- hrn_top:ir:drop/VSS: 1.951% against 1.8% at the north band's west end.
- flat_timing: hold at FF -1.44 ps (func) and -0.81 ps (shift).
- ir_scaled: VSS 3.064% against 3% at 1.25 times the virus power.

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

Closed in this round (r18, r19): the tile's VSS drop (one more M6 pair
along its two top rows, 0.611% to 0.500%), the tile's scan enable slew
(sinks regrouped to their nearest leaf buffer, and the ECO's slew repair on
the scan enable tree alone), so the tile's whole run passes; the top's hold
cells (chains ordered by clock gate, 9.13% to 6.12%, and the top's setup in
the flow from +5.3 to +21.7 ps); the top's level check.

Open, each in signoff/pending with its figure:

- The top's VSS drop, 1.951% against 1.8% (13.7 mV at (9.0, 147.4) um):
  VSS reaches the north band's west end only down the end zone's M9 straps
  and across M8 from the middle row's landing. Two placement attempts at
  the band's end zones did not route to timing, and the end zones'
  innermost M9 straps, which the grid generator leaves out, took it only to
  1.889%; none was kept (r19). With it the
  sum at 1.25 times the virus power is 3.064% on VSS against 3%.
- sdc, exceptions, constrained and clocks at the top: sign-off's timing
  audit cannot finish in a run's time ('tool:', rates in r16 and r19).
- Flat timing misses hold at FF by 1.44 ps (func) and 0.81 ps (shift), at
  ingress registers and at one tile's first scan register, where the port
  delays count from the mean over the tiles' registers too; more hold
  uncertainty at the ingress registers cost 18 ps of setup (r18).

Noticed and left: the top's own logic is 74,408 cells against the plan's
30,000 (within the size limit); the design waits for the next packet end
before it sends a pending response behind a data packet that a wholly
removed packet cut, so a response could wait as long as traffic stops there
(r15); the tile's and the top's hold at the fast corner are met by 2 ps or
less in sign-off; sign-off's rtl check of the tile (its synthesized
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
