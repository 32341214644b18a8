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

# tile boundary budgets: the share of the period outside the tile, from the plan
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_pct = [0.0, 50.0]
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_req_*"
modes = ["func"]
input_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rsp_gap_req"
modes = ["func"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "egr_stall"
modes = ["func"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_pct = [0.0, 45.0]
load_ff = 4.0

[[timing.port]]
name = "cfg_rsp_*"
modes = ["func"]
output_pct = [0.0, 45.0]
load_ff = 4.0

# scan ports, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_req_data"]
reason = "the request's reserved bytes 5 to 15 and bits 7 to 1 of its enable byte are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["in_seg_sop"]
reason = "in a well-formed word every segment after the first starts a packet, so only in_seg_sop[0] carries information"
