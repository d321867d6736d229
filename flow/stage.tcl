set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set stage_dir $::env(STAGE_DIR)
source $flow_dir/settings.tcl

# libraries, slow and fast
proc read_libraries {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# A constraint that matches nothing only warns in OpenSTA, so the warnings of the
# read are collected and any of them stops the stage.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    puts $messages
    error "constraints in [file tail $sdc] match nothing: [join $unmatched "; "]"
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints $::flow_dir/rpr_fsu_func.sdc
}

proc save_stage {name} {
  file mkdir $::stage_dir
  write_db $::stage_dir/$name.odb
  puts "saved $::stage_dir/$name.odb"
}

proc block {} {
  return [ord::get_db_block]
}

# macros are found by master, whatever hierarchy holds them
proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
