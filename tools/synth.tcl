# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synthesizing $top into $out"

# Read the libraries, slow corner first for the time unit
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Keep the pads and the bus keeper out of the logic
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# Keep every register of the text under its own name and polarity
# Without this, registers that are equal or constant from reset on are joined or dropped,
# which the sign-off check of the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}$::env(SYNTH_SOURCES)

# Name the resets
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate the clocks of enabled words, where the level asks for it
# The gates' test enables are tied low here; the layout puts them on the scan enable.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# Map and write the netlist
# High effort takes a few seconds more and gives about 0.5% less area on the lane. Where the level
# gives a period, every clock is timed at it, for a top whose clocks reach the registers only
# through pad cells that synthesis reads as boxes.
set period {}
if {$::env(SYNTH_PERIOD) ne ""} {
  set period [list -period $::env(SYNTH_PERIOD)]
}
synthesize -effort high {*}$period -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 -format end > $out/paths.rpt
write_netlist $out/synth.v
puts "netlist in $out/synth.v"
