# Kit, corners and wires

# Take the cells' views from the open flow's copy of the kit, which sign-off reads too
# Its technology LEF has the via rules that sign-off's DEF reader expects.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Name the corners as the kit's Liberty files end
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# The kit characterizes its SRAMs at -55 C for the fast corner.
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Pin the thread count
set_thread_count 4

# Read technology, cells and macros
proc read_physical {macros {lefs {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
}

# Read Liberty for each corner
# Each entry of extra_libs is {corner file}.
proc read_timing {corners macros {extra_libs {}}} {
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    set name [dict get $::corner_names $corner]
    read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_$name.lib
    foreach macro $macros {
      set sram_name [dict get $::sram_corner_names $corner]
      read_liberty {*}$option $::sram_dir/lib/${macro}_$sram_name.lib
    }
    foreach {lib_corner file} $extra_libs {
      if {$lib_corner eq $corner} {
        read_liberty {*}$option $file
      }
    }
  }
}

# Load the kit's fitted wire values
proc load_wire_rc {} {
  source $::platform_dir/setRC.tcl
}

# Liberty files of one corner for the cells and the given macros, as read_timing reads them
proc corner_files {corner macros} {
  set files [list $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
  foreach macro $macros {
    lappend files $::sram_dir/lib/${macro}_[dict get $::sram_corner_names $corner].lib
  }
  return $files
}
