# Chip floorplan

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
set build $::env(CHIP_BUILD)
set lane_views $::env(CHIP_LANE_VIEWS)

# Read the netlist
read_physical [list $fifo_master] [list \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bond_pad_master.lef \
  views/photon_fe/photon_fe.lef $lane_views/$lane_master.lef]
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
open_netlist $build/synth.v $top
read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
load_wire_rc

# Count cells before any repair
set counts [dict create logic 0 register 0 buffer 0 macro 0 pad 0]
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    dict incr counts pad
  } elseif {[$master isBlock]} {
    dict incr counts macro
  } else {
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[$master isSequential]} {
      dict incr counts register
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
  }
}
puts [format "netlist: %d logic cells, %d registers, %d buffers and inverters, %d macros, %d pads, %.0f um2 of cells" \
  [dict get $counts logic] [dict get $counts register] [dict get $counts buffer] [dict get $counts macro] \
  [dict get $counts pad] $logic_area]

# Size the die, the core and the rows
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" \
  $die_width $die_height $core_width $core_height $core_origin_x $core_origin_y]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_origin_x $core_origin_y \
                [expr {$core_origin_x + $core_width}] [expr {$core_origin_y + $core_height}]]

# Make the tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Place the macros, the pads and the keep-out
source flow/chip/macros.tcl
source flow/chip/pads.tcl
source flow/chip/keepout.tcl
check_macros

# Keep rows clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops before the grid is built
swap_scan_flops [pad_core_net scan_en]

save_stage $build 2_floorplan
