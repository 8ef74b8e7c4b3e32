# Placement parasitics for an unrouted level

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, the cells and the macros
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ESTIMATE_LIBERTY) {
  read_liberty $liberty
}

# Estimate each net from its placed pins
read_def $::env(ESTIMATE_DEF)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimated parasitics written to $::env(ESTIMATE_SPEF)"

# Write the netlist that the parasitics name
write_verilog $::env(ESTIMATE_NETLIST)
puts "netlist written to $::env(ESTIMATE_NETLIST)"
