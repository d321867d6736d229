# The filter1024 variant (release 3.0, the 1,024-entry group filter derivative) runs
# the grade150 variant's stage setup (release 2.0), then its own settings over those.
# flow_dir names this folder, which links to the grade's constraints and to the files
# that the scripts read from flow_dir. A stage script of this folder is either a script
# of its own or a link to the grade's script of the same name.
source [file join [file dirname [file normalize [info script]]] .. grade150 stage.tcl]
set filter_dir [file dirname [file normalize [info script]]]
source $filter_dir/masters.tcl
source $filter_dir/settings.tcl
set flow_dir $filter_dir

# The flow's library readers name release 2.0's three masters, so the variant reads
# its own list.
proc read_libraries {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $::library_masters {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

proc read_corner {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $files $corner] cell_lib macro_suffix
  define_corners $corner
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach macro $::library_masters {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_suffix.lib
  }
}

# The tree stage places the clock unit as soon as it has sourced the unit's script, so
# the variant replaces the placing procedure when that script is sourced. The unit
# stands east of the filter at the die's middle row.
proc place_clock_unit_middle {} {
  foreach inst [macro_instances] {
    if {[string match *group_filter* [$inst getName]]} {
      set filter_box [$inst getBBox]
    }
  }
  set die [[block] getDieArea]
  set row [dbu 3.78]
  set unit_x [expr {[$filter_box xMax] + [dbu [expr {$::macro_halo + $::clock_unit_offset}]]}]
  set unit_y [expr {(([$die yMin] + [$die yMax]) / 2) / $row * $row}]
  set offset 0
  foreach name [concat $::root_mux [dict values $::domain_gates]] {
    [[block] findInst $name] setLocation [expr {$unit_x + $offset}] $unit_y
    incr offset [dbu 8.0]
  }
  dict for {domain gate} $::domain_gates {
    drive_tree $gate ${domain}_drive
  }

  set port [[block] findBTerm clk_core]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  [[lindex [[$port getNet] getITerms] 0] getInst] setLocation \
    [expr {[$port_box xMin] - [dbu 10.0]}] [expr {[$port_box yMin] / [dbu 3.78] * [dbu 3.78]}]
  puts [format "clock unit at %.1f %.1f um" [microns $unit_x] [microns $unit_y]]
}

proc replace_clock_unit {command code result operation} {
  if {[file tail [lindex $command end]] eq "clock_unit.tcl"} {
    proc place_clock_unit {} {
      place_clock_unit_middle
    }
  }
}
if {[lsearch [trace info execution source] {leave replace_clock_unit}] < 0} {
  trace add execution source leave replace_clock_unit
}

