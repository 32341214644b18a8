# bagamoyo-hrn

bagamoyo-hrn is the header resize network of an eight-port 6.4 Tb/s SIIT
translator. For each packet the header editor upstream marks how many bytes
its header grew or shrank (-48 to +48). The block opens or closes that gap at
the packet's start and repacks the 512-bit segmented stream so that output
words stay full. Each 800GbE port has a hardened tile (hrn_tile, eight in a
row), and the top (hrn_top) holds the ports' staging registers and the
extractor and responder of in-band configuration packets. The target is
ASAP7 at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C.

![Routed top: eight tiles in a row between the ingress band (north) and the egress band (south), with the M7 straps](doc/images/hrn_top_routed.png)

The block is **not signed off**. The RTL is frozen at commit f0a9128. Both
levels are routed and streamed at full size, and the sign-off command has
run whole on both. The tile's verdict is open on IR drop alone; the top
fails on IR drop, hold at the fast corner, the M9 width rule, two checks
that cannot describe the stitched scan inputs of the tiles, and four
checks whose timing session ran out of time (see Status).

## Targets and results

Sign-off, layout and own-check figures come from the layouts built with
commit 29cb98f (the tile's layout is unchanged since 81ffd60) and the
sign-off runs recorded in runs/r10-signoff.rst; bench figures from the RTL
of f0a9128. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +8.9 ps, top +7.5 ps; flat: +1.9 ps | r10, r07 |
| Hold at SS and FF | met, uncertainty 8 ps | tile +1.4 ps; top -6.7 ps at FF (470 ingress inputs, func) and -8.4 ps (868, shift), missed; flat -1.3 ps (func), -3.3 ps (shift), missed | r10, r07 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels; shift setup slack 2.6 ns in the tile | r10 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s | bench test=virus |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs; 8 in the virus run) | bench |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.2 um (4.99:1) | r02 |
| Scan chain balance | within 5% | tile 0.04%, top 0.12% | r10 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at the tile | r10 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r02 |
| SLVT share | at most 28% of cells | tile 10.2%, block 8.8% | r10 |
| Hold buffers | under 7% of cell area | tile 1.80%, top 6.50% of its own cell area | r10 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 23 ps in a tile, 41 ps across the block (flat, SS) | r07 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | tile 0.66% and top 5.76% on VSS at 1x; sum at 1.25x 8.0% (VSS), 7.1% (VDD), missed | r10 |
| Power under the virus | | tile 74.3 mW, block 729 mW | r10 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r01 |
| Top's own logic | planned 30,000 cells | 74,539 cells | r10 |

The IR maps of both levels under the virus are in doc/images
(hrn_tile_VSS_ir.png and the others).

## Status

Done: the specification (doc/interface.rst) with the plan, the review table
and the integration notes (doc/), the reference model and the self-checking
testbench (tb/; coverage 100% of lines and over 99% of branches, mutant
scores pass at both levels), the RTL at SLOTS = 4 (rtl/), constraints for
the func and shift modes (constraints/), synthesis, floorplan, power grid,
scan insertion, placement, clock trees, routing, ECO, GDS and hand-off views
at both levels (flow/), the scan chain files and the scan shift simulation,
the four-state reset check, equivalence of both final netlists with the
RTL, flat timing and clock arrival spread, the cell mix checks, the scaled
IR check and IR maps, and whole sign-off runs of both levels.

Open, each in signoff/pending with its figure:

- IR drop: the tile at 0.66% against 0.6% (a cluster of S3 data inverters;
  a grid with narrow M5 pairs reads 0.49% at placement but cost 36 ps of
  setup at global route, r09); the top at 5.1% and 5.8% against 1.8%, since
  its M8 and M9 straps are far too thin for about 6 W/mm2 (r10).
- The deck's 2 um width limit on M9, which the top's 8 um M9 straps and bump
  pads break. M9 must become a mesh of 2 um straps.
- Hold at the top's ingress inputs at FF, in sign-off (up to 8.4 ps) and in
  flat timing (3.3 ps); a larger margin in the flow would take the hold
  cells past 7%.
- equiv and rtl at the top compare the tiles' scan_in pins, which scan
  stitching rewires; the configuration can name only ports, so these are
  listed as a fault of the sign-off command ('tool:') and the project's own
  equivalence of the final netlist stands in.
- sdc, exceptions, constrained and clocks at the top: their timing audit
  had not ended after 60 minutes in the whole run, nor after 40 minutes
  more in a rerun alone, at 40 to 200 of the top's 9,700 ports a minute.
  The top's configuration now allows it 160 minutes. The early check of the
  placed top passes the first three in CI.
- The top's level check, which needs a passing tile run.

Noticed and left: the top's own logic is 74,539 cells against the plan's
30,000 (within the size limit); the tile's S1 to S2 decoder paths pass by a
few ps, so any new placement of the tile moves its slack by tens of ps.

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
| `make handoff` | netlists, SPEF, constraints, GDS and the tile's LEF and Liberty in build/LEVEL/handoff |
| `make scan-chains-tile`, `scan-chains-top` | the scan chain files of the hand-off |
| `make signoff` | the flow and hand-off, the sign-off command on both levels (`--record`), then the project's own checks |
| `make own-checks` | floorplan, scan, reset, cell mix, flat timing, skew, scaled IR and IR maps |
| `make equivalence-tile`, `equivalence-top` | proves the final netlist equal to the RTL |
| `make pictures` | pictures of the routed levels |

Build results go to build/, which may be a link to a cache folder.

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a place-and-route tool that takes OpenROAD's commands, a simulator
and an equivalence checker (tools/README.rst names them, their versions and
the steps each runs), the open OpenROAD build (checks and pictures),
Verilator (through sign-off), KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts at /opt/orfs/flow/platforms/asap7.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SLOTS in hrn_pkg |
| tb/ | reference model, testbench and its README |
| tests/ | lane toggle, scan shift and reset checks |
| doc/ | interface specification, plan, review table, integration notes, pictures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts per level and stage |
| tools/ | synthesis script, tool recipes and their versions |
| scripts/ | the project's checks and CI driver |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| runs/ | table of runs, their records, and sign-off's recorded figures |
