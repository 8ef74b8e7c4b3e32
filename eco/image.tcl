# ECO pictures: the whole chip and the cells near the register file

source flow/lib/setup.tcl
source flow/chip/settings.tcl

read_physical [list $fifo_master] [list \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bond_pad_master.lef \
  views/photon_fe/photon_fe.lef $::env(CHIP_LANE_VIEWS)/$lane_master.lef]
read_def $::env(IMAGE_DEF)

# Draw each area at an exact scale, so that the ECO's cells can be marked on it afterwards
set options [list \
  -display_option {Tracks/Pref false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set whole [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
save_image -area $whole -resolution 1.0 {*}$options $::env(IMAGE_PNG)
set zoom [expr {[info exists ::env(IMAGE_ZOOM_RESOLUTION)] ? $::env(IMAGE_ZOOM_RESOLUTION) : 0.25}]
save_image -area $::env(IMAGE_AREA) -resolution $zoom {*}$options $::env(IMAGE_ZOOM_PNG)
puts "pictures in $::env(IMAGE_PNG) and $::env(IMAGE_ZOOM_PNG)"
