# Lane power grid

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the floorplan
open_stage $build/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the lane's supply pins, which the chip joins from TopMetal2.
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid lane -layers [list Metal1 $strap_layer]

# Build a grid over each bank
# Metal5 straps cross the banks' upright Metal4 supply pins and reach the TopMetal1 straps.
# The pitch puts straps of both nets over the VDD! and the VDDARRAY! stretch of each bank.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set grid bank_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set pattern ^[regsub -all {[][\\.$^()*+?{}|]} [$inst getName] {\\&}]$
  define_pdn_grid -name $grid -macro -instances [list $pattern] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
    -offset $bank_strap_offset -spacing [expr {$bank_strap_pitch / 2 - $bank_strap_width}]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers [list Metal5 $strap_layer]
}

# Lay the grid and check it
pdngen
check_supplies {VDD VSS} -floorplanning

# Save the lane with its grid
save_stage $build 3_pdn
