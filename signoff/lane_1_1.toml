# Lane partition sign-off, release 1.1 (spare groups added by ECO to the rebuilt 1.0 lane)
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/7_final.def"
gds = "build/lane/7_final.gds"

# the rebuilt 1.0 lane is the start; only the spare groups may be new
[frozen]
start = "build/lane/6_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["spare_*_flop"]
reason = "each spare group's flip-flop is a new register, with every input on the group's low tie and its outputs unloaded"

# the ECO's own targets: no 1.0 cell moved, removed or resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/release-1/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release-1/lane/shift.sdc"]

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
