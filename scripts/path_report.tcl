# Worst paths and exceptions

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
puts "path report: $level, mode $mode, corner $corner"

# Read the corner's Liberty and every level's netlist
foreach liberty $::env(REPORT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(REPORT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(REPORT_TOP)

# Annotate each level's parasitics
if {$::env(REPORT_SPEF) ne ""} {
  puts "parasitics: $::env(REPORT_SPEF) at the top"
  read_spef $::env(REPORT_SPEF)
}
foreach {instance spef} $::env(REPORT_BLOCK_SPEFS) {
  puts "parasitics: $spef under $instance"
  read_spef -path $instance $spef
}
report_parasitic_annotation

set facts [open $out/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}

proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  if {[string match *_p_Clock $object]} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

# Keep every exception call with the file and line that made it
# A false path, multicycle path or clock group is held back until it has been counted alone, as
# sign-off counts them. Bounds and case analysis apply at once. The real commands are called
# through eval, because the timer reads each calling frame's text as a list to find the SDC line.
set calls {}
proc keep {command arguments} {
  set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : 0}]
  lappend ::calls [list $command [file normalize [info script]] $line $arguments]
}
foreach command {set_false_path set_multicycle_path set_clock_groups} {
  rename ::$command ::real_$command
  proc ::$command {args} "keep $command \$args"
}
foreach command {set_max_delay set_min_delay set_case_analysis} {
  rename ::$command ::real_$command
  proc ::$command {args} "keep $command \$args\neval \[list ::real_$command\] \$args"
}
foreach command {set_disable_timing unset_path_exceptions set_logic_zero set_logic_one} {
  proc ::$command {args} "error {the path report cannot count $command}"
}

# Constrain each mode with every clock propagated
# An SDC that budgets its ports against the mean clock arrival needs to know that the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Name the objects of an exception's arguments
proc words {arguments} {
  set text {}
  foreach word $arguments {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
      set names [lsort [lmap object $word { name $object }]]
      set word [expr {[llength $names] == 1 ? [lindex $names 0] : "{[join $names]}"}]
    }
    append text " " $word
  }
  string trim $text
}

# Each path filter of an exception
proc filters {command arguments} {
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      if {[lindex $arguments $at] eq "-group"} {
        lappend groups [lindex $arguments [incr at]]
      }
    }
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set pairs {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend pairs [list -from $one -to $other]
        }
      }
    }
    return $pairs
  }
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word in {-comment -name}} {
      incr at
    }
  }
  return [list $filter]
}

proc ends {side filter} {
  sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$filter
}

proc launch_clock {end} {
  name [get_property $end startpoint_clock]
}

proc capture_clock {end} {
  name [$end target_clk]
}

# Count the endpoints that each exception reaches, and their clock pairs
puts "path report: counting [llength $calls] exception calls"
set index 0
foreach call $calls {
  lassign $call command file line arguments
  incr index
  fact exception $index $command $file $line [words $arguments]
  if {$command eq "set_case_analysis"} {
    continue
  }
  set pins {}
  set pairs {}
  foreach filter [filters $command $arguments] {
    foreach end [ends min_max $filter] {
      dict set pins [get_full_name [$end pin]] 1
      dict incr pairs [list [$end min_max] [launch_clock $end] [capture_clock $end]]
    }
  }
  fact covers $index [dict size $pins]
  dict for {pair count} $pairs {
    fact pair $index {*}$pair $count
  }
}

# Count the endpoints that each case analysis takes out of timing
set timed {}
foreach end [ends min_max {}] {
  dict set timed [get_full_name [$end pin]] 1
}
set disabled [open $out/disabled.tsv w]
set index 0
foreach call $calls {
  lassign $call command file line arguments
  incr index
  if {$command ne "set_case_analysis"} {
    continue
  }
  lassign $arguments value objects
  unset_case_analysis $objects
  set pins {}
  set pairs {}
  set rows {}
  foreach end [ends min_max {}] {
    set pin [get_full_name [$end pin]]
    if {[dict exists $timed $pin]} {
      continue
    }
    dict set pins $pin [$end pin]
    dict incr pairs [list [$end min_max] [launch_clock $end] [capture_clock $end]]
    lappend rows [list $index $pin [$end min_max] [launch_clock $end] [capture_clock $end]]
  }
  ::real_set_case_analysis $value $objects

  # Mark the endpoints that the case value itself holds constant
  foreach row $rows {
    set held [sta::pin_sim_logic_value [dict get $pins [lindex $row 1]]]
    puts $disabled [join [concat $row [expr {$held in {0 1} ? $held : "-"}]] \t]
  }
  fact covers $index [dict size $pins]
  dict for {pair count} $pairs {
    fact pair $index {*}$pair $count
  }
}
close $disabled

# Apply the held exceptions in their order
foreach call $calls {
  lassign $call command file line arguments
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    eval [list ::real_$command] $arguments
  }
}

# List the timed endpoints with their clocks
set table [open $out/timed.tsv w]
set count 0
foreach end [ends max {}] {
  set pin [get_full_name [$end pin]]
  if {[info exists seen($pin)]} {
    continue
  }
  set seen($pin) 1
  puts $table [join [list $pin [launch_clock $end] [capture_clock $end]] \t]
  incr count
}
close $table
fact timed $count

# Report the worst path of a group
# Every object list must match, since an empty one would drop its filter and report the whole level.
set report_options {-format full_clock_expanded -fields {input_pin} -digits 4}
proc worst {label side filter {bounded 0}} {
  foreach {option objects} $filter {
    if {![llength $objects]} {
      error "group $label: $option matches nothing"
    }
  }
  set found [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
               -sort_by_slack {*}$filter]
  if {$bounded} {
    set found [lmap end $found { if {![$end is_path_delay]} continue; set end }]
  }
  if {![llength $found]} {
    fact path $label $side none
    return
  }
  set end [lindex $found 0]
  set role [$end check_role]
  if {[$end is_path_delay]} {
    set role path_delay
  } elseif {[$end is_output_delay]} {
    set role output
  }
  fact path $label $side [ns [$end slack]] [name [get_property $end startpoint]] [name [$end pin]] \
    [launch_clock $end] [capture_clock $end] [string map {" " _} $role]
  set stream [open $::out/paths.rpt a]
  puts $stream "@@ $label $side"
  close $stream
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    {*}$::report_options {*}$filter >> $::out/paths.rpt
}

puts "path report: worst paths"
set paths [open $out/paths.rpt w]
close $paths
foreach side {max min} {
  # Whole level
  worst all $side {}
  if {$level eq "chip"} {
    # Record bus to its ports, against the forwarded clock
    worst record_bus $side [list -to [get_ports {out_data[*] out_valid out_last}]]

    # Hit bus from the front end to the capture bank
    worst hit_capture $side [list -through [get_pins {u_fe/hit_flag[*] u_fe/hit_fine[*]}]]

    # Hit bus from the capture bank into the lanes
    worst hit_lanes $side [list -from [get_cells {u_core.u_hit_capture.*}] -through [get_pins {u_core.u_lane*/hit_*}]]
  } else {
    # Input ports to registers
    worst inputs $side [list -from [all_inputs -no_clocks] -to [all_registers -data_pins]]

    # Registers to output ports
    worst outputs $side [list -from [all_registers -clock_pins] -to [all_outputs]]

    # Register to register
    worst internal $side [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  }
}

# Report the worst path under each bound
set index 0
foreach call $calls {
  lassign $call command file line arguments
  incr index
  if {$command ni {set_max_delay set_min_delay}} {
    continue
  }
  set bound_side [dict get {set_max_delay max set_min_delay min} $command]
  foreach side {max min} {
    worst bound$index $side [lindex [filters $command $arguments] 0] [expr {$side eq $bound_side}]
  }
}

fact end
close $facts
puts "path report: done"
exit 0
