# Photon front-end view check

set views [file dirname [file normalize [info script]]]
set out [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/chip/views"}]
file mkdir $out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc fail {message} {
  global failures
  puts "views: FAIL $message"
  incr failures
}

# Expand a bus range into bit names
proc bits {name msb lsb} {
  if {$msb eq ""} { return [list $name] }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set names {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Read the abstract
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/photon_fe.lef
set master [[ord::get_db] findMaster photon_fe]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "views: LEF outline $width x $height um"
if {$width != 400.0 || $height != 320.0} { fail "outline is $width x $height, not 400 x 320" }

set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
puts "views: LEF has [dict size $lef_pins] signal pins and supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDDA VSSA}} { fail "supplies are $supplies" }

# Compare every corner's Liberty with the abstract
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/photon_fe_$corner.lib
  set cell [get_lib_cells photon_fe_$corner/photon_fe]
  set area [get_property $cell area]
  if {abs($area - $width * $height) > 0.5} { fail "$corner area $area differs from the outline" }
  set count 0
  foreach pin [get_lib_pins photon_fe_$corner/photon_fe/*] {
    set name [get_name $pin]
    if {![dict exists $lef_pins $name]} continue
    incr count
    set direction [get_property $pin direction]
    if {$direction ne [dict get $lef_pins $name]} {
      fail "$corner $name is $direction, LEF has [dict get $lef_pins $name]"
    }
  }
  if {$count != [dict size $lef_pins]} { fail "$corner has $count of [dict size $lef_pins] LEF pins" }
  puts "views: $corner Liberty matches the LEF on $count pins, area $area um2"
}

# Compare the LVS stub
set channel [open $views/photon_fe.cdl]
set text [read $channel]
close $channel
set cdl_pins {}
set cdl_directions [dict create]
foreach line [split $text \n] {
  if {[regexp {^\.SUBCKT photon_fe (.*)$} $line -> names]} { lappend cdl_pins {*}$names }
  if {[regexp {^\+ (.*)$} $line -> names]} { lappend cdl_pins {*}$names }
  if {[regexp {^\*\.PININFO (.*)$} $line -> entries]} {
    foreach entry $entries {
      lassign [split $entry :] name code
      dict set cdl_directions $name [dict get {I input O output B inout} $code]
    }
  }
}
set expected [lsort [concat [dict keys $lef_pins] $supplies]]
if {[lsort $cdl_pins] ne $expected} { fail "LVS stub pins differ from the LEF" }
dict for {name direction} $lef_pins {
  if {![dict exists $cdl_directions $name] || [dict get $cdl_directions $name] ne $direction} {
    fail "LVS stub direction of $name"
  }
}
puts "views: LVS stub has [llength $cdl_pins] pins"

# Compare the port stub, where it exists
if {[file exists $views/photon_fe_stub.sv]} {
  set channel [open $views/photon_fe_stub.sv]
  set text [read $channel]
  close $channel
  set stub_pins [dict create]
  foreach {all direction msb lsb name} [regexp -all -inline \
      {(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)} $text] {
    foreach bit [bits $name $msb $lsb] { dict set stub_pins $bit $direction }
  }
  if {[lsort [dict keys $stub_pins]] ne [lsort [dict keys $lef_pins]]} {
    fail "port stub pins differ from the LEF"
  }
  dict for {name direction} $stub_pins {
    if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $direction} {
      fail "port stub direction of $name"
    }
  }
  puts "views: port stub has [dict size $stub_pins] pins"
} else {
  fail "photon_fe_stub.sv is missing"
}

# Write a small netlist around the macro
set netlist $out/photon_fe_check.v
set channel [open $netlist w]
puts $channel "module photon_fe_check (clk, rst_n, cfg_in, hit_out);"
puts $channel "  input clk, rst_n, cfg_in;"
puts $channel "  output hit_out;"
puts $channel "  wire \[15:0\] hit_flag;"
puts $channel "  wire cfg_we;"
set copies [join [lrepeat 16 cfg_we] ", "]
puts $channel "  photon_fe u_fe (.clk(clk), .hit_flag(hit_flag), .cfg_data({$copies}), .cfg_we(cfg_we));"
puts $channel "  sg13g2_dfrbp_1 capture (.CLK(clk), .D(hit_flag\[0\]), .RESET_B(rst_n), .Q(hit_out));"
puts $channel "  sg13g2_dfrbp_1 launch (.CLK(clk), .D(cfg_in), .RESET_B(rst_n), .Q(cfg_we));"
puts $channel "endmodule"
close $channel

# Time it at every corner
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
}
read_verilog $netlist
link_design photon_fe_check
create_clock -name core_clk -period 7.5 [get_ports clk]
set_input_delay 1.0 -clock core_clk [get_ports {cfg_in rst_n}]
set_output_delay 1.0 -clock core_clk [get_ports hit_out]

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} { fail "check_setup: [string trim $setup_text]" }

# Lock carries one unconditioned arc from clk, for the chip constraints to bound
set arcs [get_timing_edges -from [get_pins u_fe/clk] -to [get_pins u_fe/lock]]
if {[llength $arcs] != 1} { fail "lock has [llength $arcs] arcs from clk, not one" }

foreach corner $corners {
  foreach {side limit} {max 3.0 min 0.5} {
    with_output_to_variable path_text [list report_checks -corner $corner -path_delay $side \
      -through [get_pins u_fe/hit_flag[0]] -digits 3]
    if {![regexp {(-?[\d.]+)\s+data arrival time} $path_text -> arrival]} {
      fail "$corner $side path through hit_flag\[0\] not found"
      continue
    }
    puts "views: $corner hit_flag\[0\] $side arrival $arrival ns"
    if {abs($arrival - $limit) > 0.001} { fail "$corner $side hit arrival $arrival, not $limit" }
  }

  foreach {side limit} {max 2.6 min 0.3} {
    with_output_to_variable path_text [list report_checks -corner $corner -path_delay $side \
      -to [get_pins u_fe/cfg_we] -digits 3]
    set word [expr {$side eq "max" ? "setup" : "hold"}]
    if {![regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+library $word time" $path_text -> value]} {
      fail "$corner $word check on cfg_we not found"
      continue
    }
    puts "views: $corner cfg_we $word [expr {abs($value)}] ns"
    if {abs(abs($value) - $limit) > 0.001} { fail "$corner cfg_we $word is $value, not $limit" }
  }

  with_output_to_variable power_text [list report_power -corner $corner -instances [get_cells u_fe]]
  regexp {(\S+)\s+u_fe} $power_text -> watts
  regexp {_(\d)p(\d+)V_} $corner -> units tenths
  set expected [expr {"$units.$tenths" * 8.0e-3}]
  puts "views: $corner macro draws [format %.2f [expr {$watts * 1e3}]] mW"
  if {abs($watts - $expected) > 0.01 * $expected} { fail "$corner macro power $watts W, not $expected" }
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: PASS"
exit 0
