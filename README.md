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

The last release, **Release 1.5**, is commit 9e9dcdb: one `make signoff`
from a clean checkout of it (run r25, build/ empty) built both levels, gave
**SIGNOFF PASS** at hrn_tile (27 passed) and at hrn_top (29 passed, its
timing audit included), and every one of the project's own checks passed.
The targets table below describes that release. Commits after 9e9dcdb
change only documents, records and generated tables and pictures.

## Targets and results

Figures come from release run r25 (a clean checkout of 9e9dcdb, `make
signoff`: runs/r25-flat-hold.rst), unless the Run column names another run.
Bench figures come from the RTL and bench of 9e9dcdb, as sign-off ran them
in r25. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +4.1 ps, top +2.8 ps; flat +11.84 ps | r25 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +3.6 ps, top +1.7 ps (both modes, every corner); flat +1.79 ps (func) and +1.79 ps (shift) at FF | r25 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels; in shift mode the timer holds the clock gates' rising clock arc off, so only registers behind no gate are timed (see Status) | r25 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Egress throughput in sign-off's bench | at least 6,400 Gb/s | 6,400 Gb/s at both levels | r25 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs) | r25 |
| Tile utilization at the start of placement | 62% | 62.1% (outline fixed at RTL freeze) | r25 |
| Channels between tiles | at most 12 um | 8.02 um | r25 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r25 |
| Scan chain balance | within 5% | tile 0.0%, top 0.1% | r25 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at both levels; the stand-alone hand-off constraints time alike within 0.01 ps | r25 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r25 |
| SLVT share | at most 28% of cells | tile 11.61%, top 5.27% | r25 |
| Hold buffers | under 7% of cell area | tile 2.20%, top 6.14% | r25 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 45.7 ps in a tile, 59.4 ps across the block (flat, SS) | r25 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.538% (VDD), 0.589% (VSS); top 1.539% (VDD), 1.757% (VSS); sum at 1.25x 2.596% (VDD), 2.932% (VSS) | r25 |
| Power under the virus | | tile 77.6 mW, block 755.3 mW | r25 |
| Tile size | planned 38,000 cells | 38,694 cells (SLOTS = 4) | r25 |
| Top's own logic | planned 30,000 cells | 74,461 cells after synthesis | r25 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others, from r25). Sign-off's own maps of the
top are blank over the tiles; the maps of the layout tool's network
(hrn_top_VSS_ir_network.png, hrn_top_VDD_ir_network.png, from `make
ir-path`, run r22) show the tiles' pins over the tile areas as well as the
bands.

## Release

Release 1.5 is commit 9e9dcdb. A clean clone of it, with build/ an empty
folder, ran `make signoff THREADS=8 CPUS=0-7` (r25): the flow and hand-off
of both levels, the sign-off command on each level with `--record`, and
the project's own checks, with exit status 0.

| Level | Verdict | Figures |
|---|---|---|
| hrn_tile | SIGNOFF PASS (27 passed, r25) | setup +4.1 ps, hold +3.6 ps, drop 0.538% / 0.589%, 77.6 mW, 38,694 synthesized cells |
| hrn_top | SIGNOFF PASS (29 passed, r25) | setup +2.8 ps, hold +1.7 ps, drop 1.539% (VDD), 1.757% (VSS), 755.3 mW for the block |

Both levels are SIGNOFF PASS in whole runs at the limits in the lock, and
signoff/pending has no open row. `signoff run --release` was not run (neither
level's configuration lists a fault case); the release is the `make
signoff` run itself. The release goes out from the routed databases of that
run (the hand-off of `make handoff` and `make handoff-sdc`).

| Release | Commit | What changed |
|---|---|---|
| 1.5 | 9e9dcdb | the response gap at the end of the drain behind a cut packet repaired in the tile; the top's hold repair against flat timing, with a touch-up stage on the routed ECO (r25) |
| 1.4 | 8d61e5a | responses behind every cut packet, the response gap under egress backpressure and the stall counter repaired; stand-alone hand-off constraints (r23) |
| 1.3 | 9b04aa9 | one clean-checkout `make signoff` of both levels (r22) |
| 1.2 | 300a275 | the tile's clean-checkout run (r20) with the top's whole run (r21); flat hold at FF missed by 2.26 ps |

Releases 1.0 to 1.3 carry the three faults that 1.4 repairs: a port can
hang when a held configuration packet waits behind a packet that a wholly
removed packet cut, a response can wait forever under egress backpressure
once its gap is requested, and the stall counter misses stalls that begin
with a bubble in the tile's output register. Releases 1.0 to 1.4 carry the
fault of the response gap that 1.5 repairs: with the gap's packet end
reaching the tile as its output has been idle for about 28 cycles inside a
cut packet, a word is closed for the request without its free cycle, or the
gap passes over the packet end. No ECO script or patch of an earlier
release is retired: every stage of the flow runs in the layout of 1.5.

## Status

Done: the specification (doc/interface.rst) with the plan, the review table
and the integration notes with the bump map and the clock arrival tables
(doc/), the reference model and the self-checking testbench (tb/), the RTL at
SLOTS = 4 (rtl/), constraints for the func and shift modes (constraints/),
synthesis, floorplan, power grid, scan insertion, placement, clock trees,
routing, the top's align stage, ECO and hold touch-up, GDS and hand-off
views at both levels (flow/), the stand-alone hand-off constraints and their check, the scan
chain files and the scan shift simulation, the four-state reset check,
equivalence of both final netlists with the RTL, flat timing and clock
arrival spread, the cell mix checks, the scaled IR check, the IR maps and
the drop-path tables, and the release runs from a clean checkout.

Closed in the round of release 1.5 (r24, r25):

- The tile keeps the 32-cycle drain count behind a cut packet itself (new
  input in_cut from the extractor, out_cut removed), and the fill stage
  decides a gap closure on that count, so a word closed for the response
  gap is always followed by the response and no word is closed after the
  response has left behind a cut. The bench's tests of this (directed,
  random, and the random runs on three-slot tiles by `make
  check-bench-slots3`) fail on release 1.4 and pass on 1.5.
- The tile's constraints time in_cut with the other ingress ports.
- The top's ECO removes hold buffers that the aligned clocks no longer
  need, judging them, as its repair does, against flat timing at FF: the
  inputs with the flat lead, the tiles' outputs with a stronger early
  derate on the tiles' timing views. A touch-up stage then times the routed
  ECO on its own extraction and pads the ends that miss (49 buffers in
  r25). Flat hold at FF is +1.79 ps in both modes; hold cells are 6.14% of
  the top's own area.

Closed in the round of release 1.4 (r23):

- A held configuration packet no longer hangs a port behind a packet that a
  wholly removed packet cut: the tile reports that its output stands inside
  a cut packet, and the response leaves 32 cycles after the tile goes idle,
  wherever the cut lies; a packet that no start has cut is never cut by a
  response.
- Under egress backpressure the response takes the gap's free cycle into the
  egress staging's skid entry; once the gap is requested it leaves only in
  the free cycle that the tile marks, so no word is closed for a response
  that has left.
- The stall counter is counted at the port, as the interface specification
  defines it (Configuration, Counters).
- The bench's tests of the three repairs fail on the release 1.3 RTL and pass
  on 1.4 (runs config, reset, backpressure and directed).
- Stand-alone hand-off constraints for each level, mode and corner, timed
  against the committed ones at SS and FF in both modes; the integration
  notes give the clock arrival at the port registers of each interface.
- The synthesis script's comment on the late derate says what is done.
- The specification's Throughput, Segmented bus, Ingress rules,
  Configuration and Counters sections, the pin layer in the integration
  notes, and rows 4 and 15 of the review table with the review of the
  repair (E1 to E4).

Open: nothing in signoff/pending.

Noticed and left: in shift mode, with scan_en high, the timer holds the
clock gates' unconditional rising clock arc off, so the rising edge of
scan_clk reaches 346 of the top's 25,554 registers and 12 of the tile's
9,608 in the hand-off constraint sessions (r25), and the shift of gated
flops is not timed there; the shift reference of the constraints is the
mean of those registers. Whether sign-off's own shift sessions see the same
was not traced. The top's setup at SS is met by 2.8 ps in sign-off (10.7 ps
in release 1.4) and its hold at FF by 1.7 ps; the tile's VSS drop is 0.589%
against its 0.6% share, the top's 1.757% against 1.8%, and the sum at 1.25
times 2.932% against 3%. The tiles' timing views read the ends that the
tiles' outputs drive 0.7 to 4.4 ps better than flat timing at FF (r24); the
top's hold repair allows for it, but sign-off of the top, which reads the
views, does not see it. The top's own logic is 74,461 cells against the
plan's 30,000 (within the size limit). Sign-off's mutants of the release
run that survive in the new logic: at the top, an end-of-packet bit of the
extractor's record of the tile's stream stuck at 0 (argued without effect
at the ports, since the tile's own cut report covers the same cases) and
the tile's output valid stuck at 0 in the logic of its drained cycle
(argued: the drain count reaches its end only with the output idle, and a
word reaching the output has reset it); neither is shown by a test. At the
tile, mutants 90 and 95 and `~fill_zero` stuck at 1 in the logic of
jump_candidate survive, as in r15 (argued there).
The bench cannot check the second form of the gap fault with short packets
throughout, since such traffic makes legitimate short words; it checks it
where the short packets give way to full words.

## Use

The test command is `make ci`, which continuous integration runs
(scripts/ci.sh): sign-off's lock, design, bench, mutant and coverage checks
at both levels, the full-size flow through detailed routing, GDS and
hand-off at both levels, routed setup, hold and router DRC against
signoff/pending, the early sign-off check of each placed layout, the
floorplan and scan check, the lane toggle, scan shift and reset checks,
the bench's random runs on three-slot tiles,
the cell mix checks, flat timing and clock arrival spread, and equivalence
of each final netlist with its RTL. It ends with a line `N passed, N
failed`.

| Command | What it does |
|---|---|
| `make flow-route` | both levels from synthesis to GDS, the tile's views in between |
| `make handoff` | netlists, SPEF, constraints, GDS, the bump map and the tile's LEF and Liberty in build/LEVEL/handoff |
| `make scan-chains-tile`, `scan-chains-top` | the scan chain files of the hand-off |
| `make signoff` | the flow and hand-off, the sign-off command on both levels (`--record`; the tile's beside the top's flow), then the project's own checks |
| `make own-checks` | floorplan, scan, reset, cell mix, flat timing, skew, scaled IR, IR maps and the stand-alone hand-off constraints |
| `make handoff-sdc`, `handoff-sdc-check` | stand-alone hand-off constraints for each level, mode and corner, and their timing against the committed ones |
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
| tests/ | lane toggle, scan shift and reset checks, the bench at three slots |
| doc/ | interface specification, plan, review table, integration notes, pictures |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts per level and stage |
| tools/ | synthesis script, tool recipes and hooks, their versions |
| scripts/ | the project's checks and CI driver |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| runs/ | table of runs, their records, and sign-off's recorded figures |
