# Lane partition sign-off, release 2.0, 150 MHz grade (6.666 ns clock)
include = ["signoff/lane_150.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane_150.json"

# The layout to judge
[vars]
lane = "build/lane/6_final"
lane_synth = "build/lane/synth.v"

[files]
synth = "$lane_synth"
def = "$lane.def"
gds = "$lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]
vars = { CORE_PERIOD = "6.666" }

# port budgets: the chip's share of each lane port at this grade
[[timing.port]]
name = "*"
input_ns = [0.1, 2.666]
output_ns = [0.0, 4.966]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["hit_*", "cfg_*", "dec_ready", "diag_req", "diag_addr*", "scan_in", "test_mode"]
input_ns = [0.1, 4.966]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 3.666]
