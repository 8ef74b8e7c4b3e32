# Chip sign-off, deep-FIFO release 3.0, 133.3 MHz grade (7.5 ns core clock)
include = ["signoff/chip_deep.limits.toml", "signoff/chip_common.toml"]
design = "designs/chip_deep.json"
patience = 3

# The layouts to judge
[vars]
chip = "build/chip_deep/6_final"
chip_synth = "build/chip_deep/synth.v"
lane = "build/lane/6_final"
lane_views = "build/lane/views"
lane_report = "build/signoff/lane/report.json"

[files]
synth = "$chip_synth"
def = "$chip.def"
gds = "$chip.gds"

# the 1024-record FIFO's macro, which release 2.1's chip does not instantiate
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "ppmrx_lane"
lef = "$lane_views/ppmrx_lane.lef"
gds = "$lane.gds"
lib = { slow = "$lane_views/ppmrx_lane_slow_1p08V_125C.lib", typical = "$lane_views/ppmrx_lane_typ_1p20V_25C.lib", fast = "$lane_views/ppmrx_lane_fast_1p32V_m40C.lib" }
model = ["$lane.v"]
report = "$lane_report"

[[mode]]
name = "func"
sdc = ["constraints/chip/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/chip/shift.sdc"]
vars = { CORE_PERIOD = "7.5" }
