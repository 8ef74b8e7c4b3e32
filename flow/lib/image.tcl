# Layout picture

source flow/lib/setup.tcl

read_physical $::env(IMAGE_MACROS)
read_def $::env(IMAGE_DEF)

# Draw without routing tracks, with a scale bar
save_image -resolution 0.5 \
  -display_option {Tracks/Pref false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
puts "picture in $::env(IMAGE_PNG)"
