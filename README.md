# bagamoyo-hrn

bagamoyo-hrn is the header resize network of an eight-port 6.4 Tb/s SIIT
translator. For each packet the header editor upstream marks how many bytes
its header grew or shrank (-48 to +48). The block opens or closes that gap at
the packet's start and repacks the 512-bit segmented stream so that output
words stay full. Each 800GbE port has a hardened tile (hrn_tile, eight in a
row), and the top (hrn_top) holds the ports' staging registers and the
extractor and responder of in-band configuration packets. The target is
ASAP7 at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C.

![Placed top: eight tiles in a row between the ingress band (north) and the egress band (south), with the M7 straps](doc/images/hrn_top_placed.png)

The block is **not signed off**. Both levels are synthesized, placed, routed
and streamed at full size. The tile's first whole sign-off run fails on IR
drop (and on bench checks since corrected); the top has had only a partial
sign-off run (see Status).

## Targets and results

Placement figures come from commit 150ee66 (the flow through placement and
the checks of continuous integration), routed and sign-off figures from
commit 81ffd60, bench figures from commit 12ca6af. The runs are described in
runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with 5% OCV | 640 ps, setup uncertainty 20 ps | placed WNS: tile +21.2 ps, top +21.3 ps (ideal clocks); routed, sign-off: tile +8.9 ps, top -2.65 ps (two endpoints) | r02, r06 |
| Hold at SS and FF | met, uncertainty 8 ps | sign-off: tile +1.35 ps; top +1.87 ps (partial run) | r06 |
| Egress throughput under the power virus | at least 6,400 Gb/s | 6,400 Gb/s | bench test=virus |
| Latency without backpressure | at most 11 cycles | 11 cycles (longest over all runs, in test=packing; 8 in the virus run) | bench |
| Tile utilization at the start of placement | 62% | 62.0% | r02 |
| Channels between tiles | at most 12 um | 8.02 um | r02 |
| Outline | 5:1 strip | 769.6 x 154.2 um (4.99:1) | r02 |
| Scan chain balance | within 5% | tile 0.0%, top 0.1% | r02 |
| Port budgets | ingress 224 ps, egress 288 ps | in the constraints; early sign-off passes sdc at both levels | r04 |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | held in the flow's settings by the floorplan check | r02 |
| Tile size | planned 38,000 cells | 38,717 cells (SLOTS = 4) | r01 |
| Top's own logic | planned 30,000 cells | 74,431 cells | r01 |
| SLVT share | at most 28% of cells | not yet measured by a script of the project | |
| Hold buffers | under 7% of cell area | flow report: tile 1.80%, top 8.7% of its own cells (missed) | r06 |
| Clock skew | 60 ps in a tile, 120 ps across the block | flow report: tile registers within 21 ps; across the block not measured; no script of the project yet | r06 |
| Static IR drop at 1.25 times virus power | 3% per rail (top 1.8%, tile 0.6% at 1x) | tile 0.656% on VSS at 1x (missed); top not yet run | r06 |

## Status

Done: the specification (doc/interface.rst) with the plan and the review
table (doc/), the reference model and the self-checking testbench (tb/),
whose mutant scores pass at both levels, the RTL of both levels at SLOTS = 4
(rtl/), constraints for the func and shift modes (constraints/), synthesis,
floorplan, power grid, scan insertion, placement, clock trees, routing, ECO
and GDS at both levels (flow/), equivalence of each placed netlist with its
RTL, the floorplan and scan check, and the shifter lane toggle check under
the virus (tests/lane_toggle/).

Open: the tile's IR drop (0.656% against 0.6%); the top's hold cells (8.7%
of its own area against 7%), its setup miss of 2.65 ps and one slew miss; the
whole sign-off run of the top and a repeat of the tile's with the corrected
bench; the scan chain definitions as a hand-off file; RTL freeze; the
project's scripts for skew, SLVT share, hold-buffer area, IR at 1.25 times
and flat timing; the scan shift simulation; the four-state reset simulation.
The ingress staging keeps ing_ready high while it is empty and the tile's
in_ready is low, against the specification's rule, so a packet behind a
growing word can count with a latency of up to 11 cycles (the limit); the fix
also moves ing_ready's first rise after reset by one cycle. The items that
sign-off or the project's scripts judge and that are not met stand in
signoff/pending with their figures.

## Use

The test command is `make ci`, which continuous integration runs
(scripts/ci.sh): sign-off's lock, design, bench and mutant checks at both
levels, the full-size flow through placement at both levels, the placed
slack against signoff/pending, the early sign-off check of each placed
layout, the floorplan and scan check, and equivalence of each placed netlist
with its RTL. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make flow-ci` | synthesis, floorplan, power grid and placement of the tile, its abstract, then the same for the top |
| `make check-floorplan-tile`, `check-floorplan-top` | the floorplan and scan check of a placed level |
| `make equivalence-tile`, `equivalence-top` | proves the placed netlist equal to the RTL |
| `signoff run signoff/hrn_tile.toml` | sign-off of the tile (then `signoff/hrn_top.toml`) |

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
| doc/ | interface specification, plan, review table, integration notes |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts per level and stage |
| tools/ | synthesis script, tool recipes and their versions |
| scripts/ | the project's checks and CI driver |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| runs/ | table of runs and their records |
