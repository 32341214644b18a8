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
full size. **Release 1.3** is commit 9b04aa9: one `make signoff` from a
clean checkout of it (run r22, build/ empty) built both levels, gave
**SIGNOFF PASS** at hrn_tile (27 passed) and at hrn_top (29 passed, its
timing audit included), and every one of the project's own checks passed,
flat timing among them; it took 2 h 11 min. Commits after 9b04aa9 change only
recorded figures, pictures and documents. See Release and Status.

## Targets and results

Figures come from release run r22 (a clean checkout of 9b04aa9, `make
signoff`: runs/r22-whole-signoff.rst), unless the Run column names another
run. Bench figures come from the RTL of f0a9128 with the bench of that
commit, as sign-off ran it in r22. The runs are described in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | sign-off: tile +12.6 ps, top +13.7 ps; flat +10.85 ps | r22 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +2.0 ps, top +1.6 ps (both modes, every corner); flat +1.99 ps (func) and +1.64 ps (shift) at FF | r22 |
| Test clock, modes | 200 MHz, func and shift | both modes timed at both levels | r22 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s in both packet orders | r17 |
| Egress throughput in sign-off's bench | at least 6,400 Gb/s | 6,400 Gb/s at both levels | r22 |
| Latency without backpressure | at most 11 cycles | 9 cycles (longest over all runs) | r22 |
| Tile utilization at the start of placement | 62% | 62.0% | r22 |
| Channels between tiles | at most 12 um | 8.02 um | r22 |
| Outline | 5:1 strip | 769.6 x 154.4 um (4.98:1); tile 88.9 x 123.7 um | r22 |
| Scan chain balance | within 5% | tile 0.0%, top 0.1% | r22 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; sign-off's port checks pass at both levels | r22 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held by the floorplan check | r22 |
| SLVT share | at most 28% of cells | tile 10.16%, top 3.27% | r22 |
| Hold buffers | under 7% of cell area | tile 2.71%, top 6.71% | r22 |
| Clock skew | 60 ps in a tile, 120 ps across the block | 28.8 ps in a tile, 53.6 ps across the block (flat, SS) | r22 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | at 1x: tile 0.558% (VDD), 0.500% (VSS); top 1.652% (VDD), 1.691% (VSS); sum at 1.25x 2.763% (VDD), 2.739% (VSS) | r22 |
| Power under the virus | | tile 74.6 mW, block 732.2 mW | r22 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r22 |
| Top's own logic | planned 30,000 cells | 74,408 cells after synthesis | r22 |

The IR maps of both levels under the virus are in doc/images
(hrn_top_VSS_ir.png and the others; the tile's from r20, whose maps r22
drew again byte for byte, the top's from r22). Sign-off's own maps of the
top are blank over the tiles; the maps of the layout tool's network
(hrn_top_VSS_ir_network.png, hrn_top_VDD_ir_network.png, from `make
ir-path` on the build of r22) show the tiles' pins over the tile areas as
well as the bands.

## Release

Release 1.3 is commit 9b04aa9. A clean clone of it, with build/ an empty
folder, ran `make signoff THREADS=8 CPUS=0-7` (r22): the flow and hand-off
of both levels, the sign-off command on each level with `--record`, and
the project's own checks, with exit status 0.

| Level | Verdict | Figures |
|---|---|---|
| hrn_tile | SIGNOFF PASS (27 passed, r22) | setup +12.6 ps, hold +2.0 ps, drop 0.558% / 0.500%, 74.6 mW, 46,388 cells |
| hrn_top | SIGNOFF PASS (29 passed, r22) | setup +13.7 ps, hold +1.6 ps, drop 1.652% / 1.691%, 732.2 mW for the block, 100,739 placed cells |

Both levels are SIGNOFF PASS in whole runs at the limits in the lock, and
signoff/pending has no open row. `signoff run --release` was not run (neither
level's configuration lists a fault case); the release is the `make
signoff` run itself. The release goes out from the
routed databases of that run (the hand-off of `make handoff`).

Release 1.2 (commit 300a275) joined the tile's clean-checkout run (r20)
with the top's whole run on the same build (r21); its flat timing missed
hold at FF by 2.26 ps.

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

Closed in this round (r22):

- One `make signoff` of both levels from a clean checkout, with every own
  check passing (r22). The `signoff` target runs the tile's sign-off on
  cores of its own while the top's flow runs, since the top reads only the
  tile's views; the whole run took 2 h 11 min, of which the top's sign-off
  1 h 48 min, its timing audit going through about 190 to 205 of the top's
  inputs a minute in each mode on an otherwise idle machine.
- The layout with the tiles' clock alignment and the ECO's hold-buffer
  recovery (r21) has had its whole sign-off: top setup +13.7 ps at SS
  (release 1.2: +8.2), hold +1.6 ps at FF, flat hold +1.99 ps (func) and
  +1.64 ps (shift) at FF.

Earlier: the top's timing audit and flat timing (r21), the top's static
drop (r20), the tile's drop, scan enable slew, the top's hold cells and its
level check (r18, r19).

Open: nothing in signoff/pending.

Noticed and left: the top's own logic is 74,408 cells against the plan's
30,000 (within the size limit); the design waits for the next packet end
before it sends a pending response behind a data packet that a wholly
removed packet cut, so a response could wait as long as traffic stops there
(r15); the tile's and the top's hold at the fast corner are met by 2 ps or
less in sign-off; the top's hold cells are 6.71% of its cell area, near
the 7% limit; in shift mode the tiles' clocks arrive in another order than
in func mode, so after the align stage u_tile0 to u_tile2 lie 10 to 11 ps after
the top's registers there (r21); sign-off's rtl check of the tile (its
synthesized netlist against the RTL) noted one of 29,450 compare points
settled by 20,000 random cycles rather than a proof (u_ctrl.step[23]); the
top's timing audit ran about five times faster in r22 than in r21 (190 to
205 against 26 to 43 inputs a minute), on another machine of the same kind
and with nothing beside it, so its time depends much on the machine.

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
| `make signoff` | the flow and hand-off, the sign-off command on both levels (`--record`; the tile's beside the top's flow), then the project's own checks |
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
