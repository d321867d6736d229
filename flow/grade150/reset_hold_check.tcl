source [file join [file dirname [info script]] stage.tcl]

set odb [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "$stage_dir/3_3_repair.odb"}]
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "$flow_dir/rpr_fsu_func.sdc"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$stage_dir/reset_hold.rpt"}]

read_libraries
read_db $odb
read_constraints $sdc

# Default STA stops at a flop's asynchronous clear. With these arcs a cleared flop's
# output change is followed into the logic that samples it.
sta::set_preset_clr_arcs_enabled 1

set domains {core clk_core ringlet clk_ringlet cfg clk_cfg}
set enable_pins {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}

proc sync_flop {domain stage} {
  set cells [get_cells -quiet "u_clock_reset/u_${domain}_reset/stage_${stage}*"]
  if {[llength $cells] != 1} {
    error "no single stage $stage flop in the $domain reset synchronizer"
  }
  return $cells
}

# a path counts when it leaves a flop through its clear pin
proc through_clear {path_end} {
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end-1] {
    if {[get_name $pin] eq "RESET_B"} {
      return 1
    }
  }
  return 0
}

# the flop whose clear starts the change, and the pin that samples it
proc path_text {path_end} {
  set cleared ""
  foreach pin [[$path_end path] pins] {
    if {[get_name $pin] eq "RESET_B"} {
      set cleared [file dirname [get_full_name $pin]]
    }
  }
  return "$cleared to [get_full_name [$path_end pin]]"
}

set out [open $report w]
set total 0

foreach {domain clock} $domains {
  # Hold active: every synchronizer flop but the clear flop at its asserted value 0,
  # since case analysis does not pass through a flop. The clear is launched from the
  # second stage.
  set held {}
  foreach cell [get_cells "u_clock_reset/u_${domain}_reset/*"] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]] && ![string match *stage_2* [get_full_name $cell]]} {
      lappend held [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $held] == 0} {
    error "no hold flop in the $domain reset synchronizer"
  }
  # Every hold gate keeps its own copy of the domain's running flop, with the
  # synchronizer's D, clock and clear, so the copies are held with it.
  set first [sync_flop $domain 1]
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match *_hold/running* $name] || [string match u_clock_reset/* $name]} {
      continue
    }
    if {[get_name [get_property [get_pins $name/CLK] clocks]] ne $clock} {
      continue
    }
    set sources [get_fanin -to [get_pins $name/D] -startpoints_only -flat]
    set source_cells [lmap pin $sources {get_full_name [get_cells -quiet -of_objects $pin]}]
    if {[lsearch -exact $source_cells [get_full_name $first]] < 0} {
      error "$name is on $clock but does not copy the $domain synchronizer"
    }
    lappend held [get_pins $name/Q]
    incr copies
  }
  if {$copies == 0} {
    error "no hold copy of the $domain running flop"
  }
  set_case_analysis 0 $held
  set clear [sync_flop $domain 2]

  set ends [find_timing_paths -from $clear -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  set faults {}
  set kinds {}
  set counted 0
  foreach path_end $ends {
    if {[$path_end is_output_delay] || ![through_clear $path_end]} {
      continue
    }
    incr counted
    set end_clock [get_name [$path_end target_clk]]
    set end_pin [$path_end pin]
    set macro [expr {[get_property [get_cells -of_objects $end_pin] is_memory] \
      || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $end_pin] ref_name]]}]
    if {$end_clock ne $clock} {
      lappend faults "$end_clock [path_text $path_end]"
      dict incr kinds $end_clock
    } elseif {$macro && [get_name $end_pin] in $enable_pins} {
      lappend faults "own SRAM enable [path_text $path_end]"
      dict incr kinds "own SRAM enable"
    }
  }
  unset_case_analysis $held

  puts $out "$domain clear ([get_full_name $clear]), held at [join [lmap pin $held {get_full_name $pin}] {, }]:"
  puts $out "  $counted endpoints after a clear arc, [llength $faults] outside the domain or at its SRAM enables"
  dict for {kind number} $kinds {
    puts $out "    $kind: $number"
  }
  foreach fault [lrange $faults 0 9] {
    puts $out "  $fault"
  }
  if {[llength $faults] > 10} {
    puts $out "  and [expr {[llength $faults] - 10}] more"
  }
  if {$counted == 0} {
    puts $out "  no clear arc was followed, so the check did not run"
    incr total
  }
  incr total [llength $faults]
}

close $out
puts [read [open $report]]
if {$total > 0} {
  puts "reset hold check: FAIL, $total"
  exit 1
}
puts "reset hold check: PASS"
