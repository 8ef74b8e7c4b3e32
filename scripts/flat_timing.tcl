# Flat timing across the hierarchy

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set clock_name $::env(TIMING_CLOCK)
puts "flat timing: mode $mode, corner $corner"

# Read the corner's Liberty and every level's netlist
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Annotate each level's parasitics
if {$::env(TIMING_SPEF) ne ""} {
  puts "parasitics: $::env(TIMING_SPEF) at the top"
  read_spef $::env(TIMING_SPEF)
} else {
  puts "parasitics: none at the top"
}
foreach {instance spef} $::env(TIMING_BLOCK_SPEFS) {
  puts "parasitics: $spef under $instance"
  read_spef -path $instance $spef
}
report_parasitic_annotation

# Constrain the mode with every clock propagated
# An SDC that budgets its ports against the mean clock arrival needs to know that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FIGURE setup_wns %.4f" $setup]
puts [format "FIGURE setup_tns %.4f" $setup_total]
puts [format "FIGURE hold_wns %.4f" $hold]
puts [format "FIGURE hold_tns %.4f" $hold_total]
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $out/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 3 > $out/hold_${mode}_${corner}.rpt
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3

# List each endpoint under the slack given, failing ones by default, with its worst path's ends
# and clocks
proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}
set list_slack 0
if {[info exists ::env(TIMING_LIST_SLACK)]} {
  set list_slack $::env(TIMING_LIST_SLACK)
}
foreach {check delay} {setup max hold min} {
  set table [open $out/endpoints_${check}_${mode}_${corner}.tsv w]
  puts $table "startpoint\tendpoint\tslack_ns\tstart_clock\tend_clock"
  foreach path [find_timing_paths -path_delay $delay -slack_max $list_slack -group_path_count 1000000 \
      -endpoint_path_count 1] {
    puts $table [join [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] \t]
  }
  close $table
}

# Collect the clock pins that the clock reaches
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  puts "flat timing: no clock $clock_name in mode $mode"
  exit 1
}
# all_registers -clock also returns registers behind a clock mux that case analysis closes to the
# clock, so a pin is kept only where the clock itself arrives.
set sinks {}
set other 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set names {}
  foreach arriving [get_property $pin clocks] {
    lappend names [get_name $arriving]
  }
  if {$clock_name in $names} {
    lappend sinks $pin
  } else {
    incr other
  }
}
puts "FIGURE clock_sinks_other $other"
foreach name $::env(TIMING_CLOCK_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts "flat timing: no pin $name"
    exit 1
  }
  lappend sinks $pin
}

# Measure the insertion at each sink, from the clock's source port
set table [open $out/insertion_${mode}_${corner}.tsv w]
puts $table "pin\tarrival_ns"
set count 0
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $arrival]} {
    incr unclocked
    continue
  }
  puts $table "$name\t$arrival"
  incr count
}
close $table
puts "FIGURE clock_sinks $count"
puts "FIGURE clock_sinks_unreached $unclocked"
exit 0
