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

# One corner alone, for the clock trees and hold. With both corners loaded, a divided
# clock takes the slow latency up to its divider at the fast corner as well.
proc read_corner {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  set files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $files $corner] cell_lib macro_suffix
  define_corners $corner
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_suffix.lib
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

# worst and total slack by capture clock, setup at slow and hold at fast
proc report_clock_slack {} {
  foreach {check corner} {max slow min fast} {
    foreach clock [all_clocks] {
      set ends [find_timing_paths -to $clock -path_delay $check -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
      if {[llength $ends] == 0} {
        continue
      }
      set worst 1e30
      set total 0.0
      set failing 0
      foreach end $ends {
        set slack [$end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts [format "slack %-5s %-4s %-12s wns %8.3f tns %10.3f failing %6d" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner [get_name $clock] \
        [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
    }
  }
}
