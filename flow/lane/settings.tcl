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

# Clock gates
# Synthesis adds gates of this cell, whose test enable the floorplan joins to scan_en.
set clock_gate_master sg13g2_slgcp_1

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

# Constant bank pins share tie cells up to Liberty's fanout limit of 8, one cell for eight pins
# where load repair gave nearly every pin its own.
set tie_fanout 8

# The reset and the scan enable reach every flop. Trees of full groups of 8 need about 170 cells
# each, where load repair built about 220. Inverters at the two lowest levels are the smallest
# cells that meet the slew limits there.
set net_tree_fanout 8
set net_tree_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_2}

# Power recovery after load repair downsizes cells on paths with slack, and keeps 0.1 ns in hand
# for the wires to come.
set recover_margin 0.1

# Spare groups, in um from the lane's origin
# Nine groups stand on a grid of three by three over the logic band, and one in the strip beside
# each bank, so that every register lies within 160 um of a group.
set spare_groups {
  0 76.80 197.00   1 230.40 197.00   2 384.00 197.00
  3 76.80 330.75   4 230.40 330.75   5 384.00 330.75
  6 76.80 464.50   7 230.40 464.50   8 384.00 464.50
  9 440.00 65.00   10 440.00 596.50
}

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters stay at 8 sinks.
# A leaf of 8 sinks needs no more than sg13g2_buf_2 for the 150 ps clock slew at typical The tree
# builder's own choice of sg13g2_buf_8 and buf_4 cost a fifth of the lane's
# clock power.
# Without a skew bound the tree builder spends skew on timing and moves the port registers
# away from the mean arrival that the port budgets count from.
set tree_cluster_size 8
set tree_max_skew 0.15
set tree_leaf_buffer sg13g2_buf_2

# Repair after the tree
# Hold into the banks is about 0.3 ns at the fast corner and lost 0.07 ns from the placement
# estimate to the global routes, so hold repair keeps 0.1 ns in hand.
set hold_margin 0.1

# Antennas
# The chip's wires to the lane's inputs are long, so each input gets a diode of its own beside
# the pin. The outline view then gives the diode's area at every input pin.
set diode_master sg13g2_antennanp
set antenna_margin 30

# Detailed route
# Signals keep to the global route's layers, and the router may still reach cell pins on Metal1.
set route_bottom_layer Metal2
set route_top_layer Metal5

# ECO on the routed lane
# Extraction reads a little worse than the global routes' estimates, so the ECO keeps a smaller
# hold margin than the repair after the tree.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_hold_margin 0.05

# Setup on the extracted routes reads up to 0.4 ns worse than the global routes' estimate after
# power recovery, so the ECO repairs setup to 0.1 ns in hand.
set eco_setup_margin 0.1

# Fill and parasitics
# Decap cells are left out of the fill, because they break IHP's rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# The kit's extraction rules are nominal. The slow and fast parasitics scale capacitance by
# the spread of the kit's other rule sets, as sign-off does.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
