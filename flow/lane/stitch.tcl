# Lane first placement and scan stitch

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the lane with its grid
open_stage $build/3_pdn.odb

# Add the spare groups, their flops on the lane's clock, reset and scan enable
add_spare_cells $spare_groups [port_net clk] [port_net rst_n] [port_net scan_en]

# Place for wire length alone, to give the chain its order
global_placement -skip_io -density $place_density

# Stitch one chain by location
# Bands of two rows keep each hop within about one row.
scan_stitch scan_in scan_out 7.56 sg13g2_buf_2

# Save the stitched lane
save_stage $build 4_stitch
