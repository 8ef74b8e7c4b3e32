# Lane partition sign-off
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# port budgets: the chip gives each lane port most of a cycle for its wire
[[timing.port]]
name = "*"
input_ns = [0.1, 3.5]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["hit_*", "cfg_*", "dec_ready", "diag_req", "diag_addr*", "scan_in", "test_mode"]
input_ns = [0.1, 5.8]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 4.5]
