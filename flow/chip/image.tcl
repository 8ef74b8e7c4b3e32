# Chip layout picture

source flow/lib/setup.tcl
source flow/chip/settings.tcl

read_physical [list $fifo_master] [list \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bond_pad_master.lef \
  views/photon_fe/photon_fe.lef $::env(CHIP_LANE_VIEWS)/$lane_master.lef]
read_def $::env(IMAGE_DEF)

# Draw without routing tracks and core supply straps, with a scale bar
save_image -resolution 1.0 \
  -display_option {Tracks/Pref false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
puts "picture in $::env(IMAGE_PNG)"
