# Chip first placement and scan stitch

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
set build $::env(CHIP_BUILD)

open_stage $build/3_pdn.odb

# Add the spare groups, their flops on core_clk and its reset
source flow/chip/spares.tcl

# Place for wire length alone, to give the chains their order
global_placement -skip_io -density $place_density

# Stitch four chains by location, each ending in its lane
set lengths [stitch_chains [lanes_by_number]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ in length: $lengths"
}

save_stage $build 4_stitch
