# Front-end macro boundary timing at one corner in one mode

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set corner $::env(MACRO_CORNER)
set mode $::env(MACRO_MODE)

# Load the final chip at one corner in one mode
open_stage $build/$stage.odb
read_timing [list $corner] [list $fifo_master] [chip_libs [list $corner]]
set ::clock_tree_built 1
read_constraints $::env(CHIP_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/${stage}_[dict get $corner_names $corner].spef

# List each signal pin's worst setup and hold slack
set macro [get_cells u_fe]
set folder [expr {[info exists ::env(MACRO_DIR)] ? $::env(MACRO_DIR) : "$build/handoff"}]
set file $folder/photon_fe_timing_${mode}_$corner.rpt
set channel [open $file w]
set grade [expr {[info exists ::env(MACRO_GRADE)] ? " at the $::env(MACRO_GRADE) MHz grade (core clock $::env(CORE_PERIOD) ns)" : ""}]
puts $channel "# u_fe ($frontend_master) pin slack, mode $mode, corner [dict get $corner_names $corner]$grade, final chip with extracted parasitics"
puts $channel [format "%-20s %-9s %10s %10s" pin direction setup_ns hold_ns]
set worst_setup 1e9
set worst_hold 1e9
set pins {}
foreach object [get_pins -of_objects $macro] {
  lappend pins [list [get_property $object lib_pin_name] $object]
}
foreach entry [lsort -dictionary -index 0 $pins] {
  lassign $entry name object
  set direction [get_property $object direction]
  if {$name in {VDD VSS VDDA VSSA} || [string match det* $name]} {
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  set columns [list $name $direction]
  foreach slack [list $setup $hold] {
    if {[string is double -strict $slack] && abs($slack) > 1e9} {
      lappend columns "no check"
    } elseif {[string is double -strict $slack]} {
      lappend columns [format %.3f $slack]
    } else {
      lappend columns untimed
    }
  }
  puts $channel [format "%-20s %-9s %10s %10s" {*}$columns]
  if {[string is double -strict $setup] && abs($setup) < 1e9} {
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  if {[string is double -strict $hold] && abs($hold) < 1e9} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
puts $channel [format "worst at the macro's pins, mode %s at %s%s: setup %.3f ns, hold %.3f ns" $mode $corner $grade $worst_setup $worst_hold]
close $channel
puts [format "macro timing, mode %s at %s: setup %.3f ns, hold %.3f ns" $mode $corner $worst_setup $worst_hold]
