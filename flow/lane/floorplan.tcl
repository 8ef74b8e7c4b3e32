# Lane floorplan

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Read the netlist
read_physical [list $bank_master]
read_timing {slow fast} [list $bank_master]
open_netlist $build/synth.v $top
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
load_wire_rc

# Count cells before any repair
report_cell_counts

# Make the outline and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$lane_width - $core_margin_x}] [expr {$lane_height - $core_margin_y}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Find the banks
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2} {
  error "expected two $bank_master banks, found [llength $banks]"
}

# Place the banks
# In R0 the pins lie on the bank's bottom edge, so the lower bank is flipped to face up.
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
place_macro -macro_name [lindex $banks 0] -location [list $core_left $core_bottom] -orientation MX
place_macro -macro_name [lindex $banks 1] -location [list $core_left [expr {$core_top - $bank_height}]] -orientation R0
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# Keep rows clear of the banks
cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo_pins

# Find the logic band between the banks
set band_bottom [expr {$core_bottom + $bank_height + $bank_halo_pins}]
set band_top [expr {$core_top - $bank_height - $bank_halo_pins}]
puts [format "logic band from %.2f to %.2f um" $band_bottom $band_top]

# Order the pins from the band's top end, which is nearest the chip's channel crossing
# The clock comes first, then the scan output, which goes on towards the chip's scan pads,
# the decision port for the demapper at the crossing, and the hit inputs, which have the
# longest wires outside. The other test pins take the bottom end.
proc ports_matching {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}
set pin_order {}
foreach pattern {clk scan_out dec_* hit_* cfg_* diag_* stat_* rst_n test_mode scan_en scan_in} {
  foreach name [ports_matching $pattern] {
    if {$name ni $pin_order} {
      lappend pin_order $name
    }
  }
}
set signal_ports [ports_matching *]
if {[llength $pin_order] != [llength $signal_ports]} {
  error "pins left out of the order: [lmap name $signal_ports { expr {$name in $pin_order ? [continue] : $name} }]"
}

# Place the pins on the band's stretch of the right edge
set first_y [expr {$band_top - $pin_band_margin}]
set last_y [expr {$band_bottom + $pin_band_margin}]
set tracks [expr {int(($first_y - $last_y) / $track_pitch_y / ([llength $pin_order] - 1))}]
set pin_pitch [expr {$tracks * $track_pitch_y}]
if {$tracks < 2} {
  error "the band holds no two tracks between pins"
}
set pin_x [expr {$pin_edge eq "right" ? $lane_width : 0.0}]
set y [expr {floor($first_y / $track_pitch_y) * $track_pitch_y}]
foreach name $pin_order {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $y] -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts "[llength $pin_order] pins on $pin_layer, $tracks tracks apart"

# Swap in scan flops
open_inserted_gates $clock_gate_master [port_net scan_en]
scan_swap scan_en

# Save the floorplan
save_stage $build 2_floorplan
