include = "signoff/hrn_tile.limits.toml"
design = "designs/hrn_tile.json"

[files]
synth = "build/hrn_tile/synth.v"
def = "build/hrn_tile/final.def"
gds = "build/hrn_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrn_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held low in functional mode"
