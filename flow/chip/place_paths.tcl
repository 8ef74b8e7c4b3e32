# Chip's long paths at one grade and mode, placed or final

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)
set mode $::env(PATHS_MODE)
set period $::env(CORE_PERIOD)

# Load the chip at the slow corner, placed with ideal clocks, or final with its trees and extracted parasitics
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_place"}]
open_stage $build/$stage.odb
read_timing {slow} [list $fifo_master] [chip_libs {slow}]
if {$stage eq "5_place"} {
  read_constraints $::env(CHIP_CONSTRAINTS)/$mode.sdc
  load_wire_rc
  estimate_parasitics -placement
  set kind "placed chip, ideal clocks, placement parasitics"
} else {
  set ::clock_tree_built 1
  read_constraints $::env(CHIP_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/${stage}_[dict get $corner_names slow].spef
  set kind "$stage chip, propagated clocks, extracted parasitics"
}

set file $build/$stage.paths_${mode}_$period.rpt
set channel [open $file w]
proc note {line} {
  puts $line
  puts $::channel $line
}
note "# $kind, mode $mode, core_clk $period ns, slow corner"

# Give the worst path through some pins, as slack, arrival and required time
proc worst_through {label options {delay max}} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options]
  if {![llength $paths]} {
    error "$label: no timed path"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  note [format "%-34s slack %7.3f ns, arrival %6.3f ns, required %6.3f ns, %s to %s" $label \
    [get_property $path slack] [get_property $path arrival] [get_property $path required] $start $end]
}

# Report the worst setup of each clock's register paths
# The record bus is left to the propagated clocks below, since with ideal clocks it loses the
# forwarded clock's delay element.
foreach clock [expr {$mode eq "func" ? {core_clk out_clk spi_sck} : {core_clk}}] {
  worst_through "setup, $clock registers" [list -from [get_clocks $clock] -to [all_registers -clock $clock]]
}
if {$mode eq "func"} {
  worst_through "setup, lane inputs" [list -to [get_pins u_core.u_lane*/*]]
}

# Report the mode's long paths
set lanes {0 u_core.u_lane0 1 u_core.u_lane1 2 u_core.u_lane2 3 u_core.u_lane3}
if {$mode eq "func"} {
  worst_through "FIFO DOUT into the read-ahead" [list -through [get_pins $fifo_instance/B_DOUT*]]
  foreach {number lane} $lanes {
    worst_through "capture bank into lane $number" [list -to [get_pins "$lane/hit_flag* $lane/hit_fine*"]]
  }
} else {
  foreach {number lane} $lanes {
    worst_through "rst_n into lane $number" [list -from [get_ports rst_n] -to [get_pins $lane/rst_n]]
  }
}

# Time the core soft reset from its out_clk synchronizer through the FIFO read side's clears
# into the serializer, at both edges. The timer leaves clear-to-output arcs out by default.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  set options [list -from [get_cells u_core.u_reset_control.u_datapath_out_sync.q*] \
    -to [get_pins u_core.u_serializer.*/D]]
  worst_through "core soft reset into the serializer" $options
  worst_through "the same, hold" $options min
  set sta_preset_clear_arcs_enabled 0
}

# Report the record bus with the output clocks propagated, as placement times them
if {$mode eq "func" && $stage eq "5_place"} {
  set_propagated_clock [get_clocks {out_clk out_clk_fwd}]
  worst_through "record bus, clocks propagated" [list -to [get_ports {out_data* out_valid out_last}]]
}

# Measure the core clock's way from its pad to each lane's clock pin
if {$mode eq "func"} {
  set pad ""
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [[$iterm getInst] getBBox]
    }
  }
  if {$pad eq ""} {
    error "no pad on core_clk"
  }
  foreach number {0 1 2 3} {
    set lane [[ord::get_db_block] findInst [dict get $lanes $number]]
    set pin [[$lane findITerm clk] getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$pad xMin] + [$pad xMax]) / 2)
                      + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$pad yMin] + [$pad yMax]) / 2)}]
    note [format "%-34s %.1f um from the core_clk pad's centre, across and up" "clock pin of lane $number" \
      [ord::dbu_to_microns $distance]]
  }
}
close $channel
puts "paths in $file"
