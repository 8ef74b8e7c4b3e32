# Constraints for the hand-off, with every budget as a number

source flow/lib/setup.tcl
source flow/lib/stage.tcl
set corner slow
set mode $::env(SDC_MODE)

# Load the routed level at the slow corner with its parasitics
open_stage $::env(SDC_ODB)
read_timing [list $corner] $::env(SDC_MACROS) $::env(SDC_LIBS)
set ::clock_tree_built 1
read_constraints $::env(SDC_IN)
set_propagated_clock [all_clocks]
read_spef $::env(SDC_SPEF)

# Write the constraints as the timer holds them
# The first line, which names the writing tool, gives way to the file's source.
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
set grade [expr {[info exists ::env(SDC_GRADE)] ? " for the $::env(SDC_GRADE) MHz grade (core clock $::env(CORE_PERIOD) ns)" : ""}]
regsub -line {^# generated-by:.*$} $text "# Constraints of mode $mode$grade, written from $::env(SDC_IN) on the routed layout" text
if {[regexp -line {^\s*source\s} $text]} {
  error "$::env(SDC_OUT) still sources a file"
}
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "hand-off constraints for mode $mode in $::env(SDC_OUT)"
