# The timing audit of sdc, exceptions, constrained and clocks traces each of the top's 9,697 ports
# one at a time, before and after the exceptions: at the rate measured alone (40 inputs a minute,
# run record r20) a mode takes about four hours, past the default time-out of an hour a tool.
patience = 12
include = "signoff/hrn_top.limits.toml"
design = "design.json"

[files]
synth = "build/hrn_top/synth.v"
def = "build/hrn_top/final.def"
gds = "build/hrn_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrn_top.shift.sdc"]

[[macro]]
name = "hrn_tile"
lef = "build/hrn_tile/hrn_tile.lef"
gds = "build/hrn_tile/final.gds"
lib = { slow = "build/hrn_tile/hrn_tile_slow.lib", typical = "build/hrn_tile/hrn_tile_typical.lib", fast = "build/hrn_tile/hrn_tile_fast.lib" }
report = "build/signoff/hrn_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each chain starts at its tile's scan_in as the RTL wires it, and the chains drive scan_out, which the RTL ties low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous to clk and passes a two-stage synchronizer"
