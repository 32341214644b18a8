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
levels are routed and streamed at full size, and the sign-off command has
run whole on both (run r16): the top is OPEN, with 24 checks passed and
open only on its timing audit, which the command cannot finish in a run's
time (four 'tool:' rows), and on its level check; the tile FAILs on two scan
enable pins over the slew limit and is open on its VSS drop (0.611% against
0.6%). Release 1.0 has not been made (see Status).

## Targets and results

Layout and own-check figures come from the layouts built with commit
7147346 (a clean clone of that commit rebuilt both final DEFs byte for
byte) and the sign-off runs recorded in runs/r16-signoff.rst; bench
figures from the RTL of f0a9128 with the bench of that commit. The runs are
described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +21.4 ps, top +12.3 ps; flat +14.2 ps | r16 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +0.65 ps, top +1.7 ps (both modes, every corner); flat +1.76 ps (func), -0.07 ps at one endpoint (shift), missed | r16 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels | r16 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs; 8 and 9 in the virus runs) | bench |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r16 |
| Scan chain balance | within 5% | tile 0.04%, top 0.12% | r13 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at the tile | r16 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r16 |
| SLVT share | at most 28% of cells | tile 11.1%, top 7.2%, block 10.2% | r16 |
| Hold buffers | under 7% of cell area | tile 3.51%, top 6.37% of its own cell area | r16 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 31 ps in a tile, 48 ps across the block (flat, SS) | r16 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.579% (VDD), 0.611% (VSS), missed; top 1.642% and 1.798%; sum at 1.25x 2.78% (VDD), 3.011% (VSS), missed | r16, r17 |
| Power under the virus | | tile 76.1 mW, block 744 mW | r17 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r01 |
| Top's own logic | planned 30,000 cells | 74,539 cells | r10 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others); the top's maps show the tiles' pins
over the tile areas as well as the bands.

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
checks, the scaled IR check, the IR maps and the drop-path tables, and whole
sign-off runs of both levels.

Closed in this round: the top's static drop (a mesh of 2 um M8 and M9
straps with 30 um bump landings, r11), the M9 width rule, the top's hold at
the fast corner (hold repair on parasitics that agree with sign-off's, r14),
the two 'tool:' rows of the tiles' scan inputs (each top chain now enters its
tile's chain first, r13), and the tile's setup margin (planned skew at its
clock gates, +21 ps in sign-off, r12).

Open, each in signoff/pending with its figure:

- The tile's static drop on VSS, 0.611% against 0.6%, at the input buffers
  packed along its north edge; three attempts (r09, r12) each cleared one
  hot spot or cost timing. With it the sum at 1.25 times the virus power is
  3.011% on VSS against 3% (the top's share is met, at 1.798%).
- Two scan enable pins of the tile over the 320 ps slew limit (336 and 333
  ps): the spread inverters lengthened two leaf nets of the scan enable tree.
- sdc, exceptions, constrained and clocks at the top: sign-off's timing
  audit traces every port's paths one port at a time, twice, in each mode.
  Alone on two idle cores the func mode took 3 h 43 min for the top's 9,697
  ports, so the four checks would need about 7.5 hours against a whole run's
  60-minute time-out. They are listed as a fault of the sign-off command
  ('tool:'); the early check of the placed top passes the first three in CI.
- The top's level check, which needs a passing tile run.
- Flat timing misses hold by 0.07 ps at one endpoint in shift mode at FF.
- Release 1.0: `make signoff` from a clean checkout has not been run since
  these changes; the whole runs of r16 are on the layouts built in a working
  checkout of the same commit.

Noticed and left: the top's own logic is 74,539 cells against the plan's
30,000 (within the size limit); the design waits for the next packet end
before it sends a pending response behind a data packet that a wholly
removed packet cut, so a response could wait as long as traffic stops there
(r15); the tile's hold at the fast corner is met by less than 1 ps in
sign-off.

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
