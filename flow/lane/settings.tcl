# Lane settings

set top ppmrx_lane
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Outline
# Both sides are whole numbers of tracks and the height a whole number of rows, so that
# the copies in MX, MY and R180 land on the chip's tracks.
set lane_width 460.80
set lane_height 661.50
set core_margin_x 0.96
set core_margin_y 1.68

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Banks
# The banks lie along the top and bottom edges with their pins facing the logic band.
# They sit at the left edge, so that the strip beside them joins the logic near the pins.
set bank_halo_pins 7.56
set bank_halo_side 3.84

# Pins
set pin_layer Metal3
set pin_edge right
set pin_band_margin 7.56

# Routing
# Metal2 carries the cells' pins and the banks' pin escapes, so global routing keeps most of it free.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
set strap_pitch 50.40
set strap_offset 12.00
set bank_strap_width 2.00
set bank_strap_pitch 20.00
set bank_strap_offset 4.00

# Placement
set place_density 0.65
