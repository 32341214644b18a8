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

The RTL is frozen at commit f0a9128. Both levels are routed and streamed at
full size. **Release 1.2** is commit 300a275: the tile is **SIGNOFF PASS**
(release run r20, a clean checkout of a3452b3 with the same tile inputs) and
the top is **SIGNOFF PASS** in a whole sign-off with a patience of 12 (run
r21, on the build of r20, whose top comes from 9857898; 300a275 adds only
the patience). Its flat timing, one of the project's own checks, missed hold
at FF by 2.26 ps. The commits after the release (db672ee, 8fa4e9b) add the
top's align stage and a hold-buffer recovery in its ECO, which meet flat
timing and raise the top's setup margin in trials and in continuous
integration; the top's whole sign-off on that layout has not run yet. See
Release and Status.

## Targets and results

Figures come from the release runs r20 (the tile, and the top's layout) and
r21 (the top's whole sign-off), unless a cell names main's HEAD: those come
from the trials of r21 and the continuous-integration build of commit
8fa4e9b (runs/r21-tile-clock-alignment.rst), which no whole sign-off has
judged. Commits after 8fa4e9b change only the pending list, recorded figures
and documents. Bench figures come from the RTL of f0a9128 with the bench of
that commit, as sign-off ran it. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | release: sign-off tile +12.6 ps, top +8.2 ps, flat +10.9 ps; HEAD: top +13.7 ps (sign-off --only slack), flat +10.85 ps | r20, r21 |
| Hold at SS and FF | met, uncertainty 8 ps | release: sign-off tile +2.0 ps, top +1.6 ps (both modes, every corner); flat -2.26 ps (func) and -2.80 ps (shift) at FF, missed; HEAD: top +1.6 ps (sign-off --only slack), flat +1.99 ps (func) and +1.64 ps (shift) | r20, r21 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels | r20 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs) | r20 |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r20 |
| Scan chain balance | within 5% | tile 0.04%, top 0.12% | r20 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at both levels | r20, r21 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r20 |
| SLVT share | at most 28% of cells | tile 10.2%, top 3.3%, block 8.7% | r20 |
| Hold buffers | under 7% of cell area | release: tile 2.71%, top 6.77%; HEAD: top 6.71% | r20, r21 |
| Clock skew | 60 ps in a tile, 120 ps across the block | release: 28.8 ps in a tile, 49.9 ps across the block (flat, SS); HEAD: 28.8 and 53.6 ps | r20, r21 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.558% (VDD), 0.500% (VSS); top 1.65% (VDD), 1.69% (VSS); sum at 1.25x 2.76% (VDD), 2.74% (VSS) | r20, r21 |
| Power under the virus | | tile 74.6 mW, block 732 mW | r20, r21 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r20 |
| Top's own logic | planned 30,000 cells | 74,408 cells after synthesis | r20 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others, from r20); sign-off's own maps of the
top are blank over the tiles, and the maps of the layout tool's network
(hrn_top_VSS_ir_network.png, hrn_top_VDD_ir_network.png) show the tiles'
pins over the tile areas as well as the bands.

## Release

Release 1.2 is commit 300a275. Its tile was built and signed off from a
clean checkout of a3452b3 (`make signoff`, whose tile inputs are the same);
the top was rebuilt from its ECO stage at 9857898 in the same build (r20),
and signed off whole at 300a275, whose only change is the top's sign-off
patience of 12 (`make signoff-top`, r21).

| Level | Verdict | Figures |
|---|---|---|
| hrn_tile | SIGNOFF PASS (27 passed, r20) | setup +12.6 ps, hold +2.0 ps, drop 0.558% / 0.500%, 74.6 mW, 46,388 cells |
| hrn_top | SIGNOFF PASS (29 passed, r21) | setup +8.2 ps, hold +1.6 ps, drop 1.65% / 1.69%, 732 mW for the block, 100,904 placed cells |

Both levels are SIGNOFF PASS in whole runs at the limits in the lock.
`signoff run --release` was not run: it is one more whole run of each
level, and the top's takes over four hours. The project's own checks at the
release pass but flat timing, which missed hold at FF by 2.26 ps (func) and
2.80 ps (shift) and was listed in signoff/pending then; main's HEAD meets it
(see Status). The release goes out from the routed database of r20 (the
hand-off of `make handoff`).

## Status

Done: the specification (doc/interface.rst) with the plan, the review table
and the integration notes with the bump map (doc/), the reference model and
the self-checking testbench (tb/; every mutant survivor of the last runs
killed or shown to have no effect at the ports, r15), the RTL at SLOTS = 4
(rtl/), constraints for the func and shift modes (constraints/), synthesis,
floorplan, power grid, scan insertion, placement, clock trees, routing, the
top's align stage, ECO, GDS and hand-off views at both levels (flow/), the
scan chain files and the scan shift simulation, the four-state reset check,
equivalence of both final netlists with the RTL, flat timing and clock
arrival spread, the cell mix checks, the scaled IR check, the IR maps and
the drop-path tables, and the release runs from a clean checkout.

Closed in this round (r21):

- The top's timing audit (sdc, exceptions, constrained, clocks): with a
  patience of 12 in the top's sign-off configuration, the top's whole
  sign-off finished in 4 h 24 min and passed all 29 checks (r21); the four
  'tool:' rows are gone.
- Flat timing, on main's HEAD: the tiles' registers were clocked 6.7 ps
  before the top's on average at FF (2.7 to 14.8 ps by tile), and flat timing
  counts the port delays from the mean over all registers. The top's align
  stage measures both means flat and puts a clock buffer at each tile's clock
  pin (six of eight), and the ECO's hold repair leads the inputs by the
  measured rest. Flat hold at FF went from -2.26 to +1.99 ps (func) and from
  -2.80 to +1.64 ps (shift), with fewer hold buffers (637 against 805).
- The top's setup margin, on main's HEAD: the ECO takes hold buffers off
  the slowest paths at SS where hold keeps its margin without them (three
  of six). Sign-off's setup at SS (--only slack) went from +8.2 to +13.7 ps;
  the tile has +12.6 ps.

Earlier: the top's static drop (r20), the tile's drop, scan enable slew,
the top's hold cells and its level check (r18, r19).

Open:

- A clean `make signoff` of both levels in one run, with every own check
  passing, has not been done: the release joins the tile's clean-checkout
  run (r20) with the top's whole run (r21) on the same build, and the fix
  for flat timing came after it.
- The layout of main's HEAD has not had the top's whole sign-off. Sign-off
  with --only on its clean build passed 19 checks (slack, electrical,
  drop, power, LVS, equivalence, gate simulation, routing, levels and
  more; r21); its DRC and the timing audit's four checks are not run. Its
  flat timing and setup figures above are those of HEAD, not of the
  release.

Noticed and left: the top's own logic is 74,408 cells against the plan's
30,000 (within the size limit); the design waits for the next packet end
before it sends a pending response behind a data packet that a wholly
removed packet cut, so a response could wait as long as traffic stops there
(r15); the tile's and the top's hold at the fast corner are met by 2 ps or
less in sign-off; the top's hold cells are 6.77% of its cell area at the
release and 6.71% on HEAD, near the 7% limit; in shift mode the tiles' clocks arrive in another order than in
func mode, so after the align stage u_tile0 to u_tile2 lie 10 to 11 ps after
the top's registers there (r21); sign-off's rtl check of the tile (its
synthesized netlist against the RTL) noted one of 29,450 compare points
settled by 20,000 random cycles rather than a proof (u_ctrl.step[23]); the
top's whole sign-off took 4 h 24 min with its timing audit, so a clean
`make signoff` of both levels does not fit in one working session.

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
