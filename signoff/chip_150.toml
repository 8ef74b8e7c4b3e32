# Chip sign-off, release 2.0, 150 MHz grade (6.666 ns core clock)
include = ["signoff/chip_150.limits.toml", "signoff/chip_common.toml"]
design = "designs/chip_150.json"
patience = 3

# The layouts to judge
[vars]
chip = "build/chip/6_final"
chip_synth = "build/chip/synth.v"
lane = "build/lane/6_final"
lane_views = "build/lane/views"
lane_report = "build/signoff/lane_150/report.json"

[files]
synth = "$chip_synth"
def = "$chip.def"
gds = "$chip.gds"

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
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/chip/shift.sdc"]
vars = { CORE_PERIOD = "6.666" }
