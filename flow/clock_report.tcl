source [file join [file dirname [info script]] stage.tcl]
set corner $::env(CLOCK_CORNER)
set odb $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_corner $corner
read_db $odb
set ::clock_tree_built 1
source $flow_dir/parasitics.tcl
plain_names
read_constraints $flow_dir/rpr_fsu_func.sdc
source $platform/setRC.tcl

# Routed wires are extracted as sign-off extracts them, otherwise the wires are
# estimated from placement.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set prefix $stage_dir/clock_report_[file rootname [file tail $odb]]_$corner
  write_corner_parasitics $prefix
  read_corner_parasitics $prefix $corner
} else {
  estimate_parasitics -placement
}

# sinks of each domain, SRAM clock pins included
set sink_clock [dict create]
set arrival [dict create]
foreach clock {clk_core clk_ringlet clk_cfg} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set sink_clock $name $clock
    dict set arrival $name [get_property $pin arrival_max_rise]
  }
}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {A_CLK B_CLK}} {
      continue
    }
    set name "[$inst getName]/$pin_name"
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "$name is clocked by [llength $clocks] clocks"
    }
    dict set sink_clock $name [get_name [lindex $clocks 0]]
    dict set arrival $name [get_property $pin arrival_max_rise]
  }
}

set report_file $stage_dir/clock_$corner.rpt
set report [open $report_file w]
set failures {}
puts $report "corner $corner, [file tail $odb]"
puts $report ""
puts $report [format "%-12s %6s %6s %10s %10s %8s %8s" domain sinks srams "min (ns)" "max (ns)" "skew" limit]
foreach clock {clk_core clk_ringlet clk_cfg} {
  set times {}
  set srams 0
  dict for {name domain} $sink_clock {
    if {$domain eq $clock} {
      lappend times [dict get $arrival $name]
      if {[string match */u_macro/* $name]} {
        incr srams
      }
    }
  }
  set times [lsort -real $times]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set skew [expr {$latest - $earliest}]
  set limit [expr {$clock eq "clk_core" ? $insertion_limit_core : $insertion_limit_divided}]
  puts $report [format "%-12s %6d %6d %10.3f %10.3f %8.3f %8.2f" $clock [llength $times] $srams $earliest $latest $skew $limit]
  if {$latest > $limit} {
    lappend failures [format "%s insertion %.3f ns over %.2f ns" $clock $latest $limit]
  }
  if {$skew > $skew_limit_domain} {
    lappend failures [format "%s skew %.3f ns over %.2f ns" $clock $skew $skew_limit_domain]
  }
}

# Every launch register in the fan-in of a crossing endpoint is paired with the
# capture register, so each pair of flops on a path between two clocks is seen.
puts $report ""
puts $report [format "%-12s %-12s %8s %8s %10s %10s %6s" launch capture endpoints pairs "early (ns)" "late (ns)" gates]
set worst_pair ""
set worst_skew 0.0
foreach launch {clk_core clk_ringlet clk_cfg} {
  foreach capture {clk_core clk_ringlet clk_cfg} {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
    set pairs 0
    set gate_ends 0
    set early 1e30
    set late -1e30
    foreach end $ends {
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      if {![dict exists $arrival $capture_pin]} {
        set capture_inst [[sta::sta_to_db_pin [[$end target_clk_path] pin]] getInst]
        if {[[$capture_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
          incr gate_ends
          continue
        }
        error "$capture_pin captures from $launch but is not a sink of $capture"
      }
      set capture_time [dict get $arrival $capture_pin]
      set endpoint [[$end path] pin]
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {![dict exists $sink_clock $launch_pin] || [dict get $sink_clock $launch_pin] ne $launch} {
          continue
        }
        set skew [expr {$capture_time - [dict get $arrival $launch_pin]}]
        set early [expr {min($early, $skew)}]
        set late [expr {max($late, $skew)}]
        if {abs($skew) > abs($worst_skew)} {
          set worst_skew $skew
          set worst_pair "$launch_pin to $capture_pin"
        }
        incr pairs
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    if {$pairs == 0} {
      error "no launch register found for the $launch to $capture endpoints"
    }
    puts $report [format "%-12s %-12s %8d %8d %10.3f %10.3f %6d" $launch $capture [llength $ends] $pairs $early $late $gate_ends]
    if {max(abs($early), abs($late)) > $skew_limit_cross} {
      lappend failures [format "%s to %s skew %.3f to %.3f ns beyond %.2f ns" $launch $capture $early $late $skew_limit_cross]
    }
  }
}
puts $report ""
puts $report [format "worst crossing pair %.3f ns: %s" $worst_skew $worst_pair]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [exec cat $report_file]

if {[llength $failures] > 0} {
  error "clock tree misses [llength $failures] limits at the $corner corner"
}
puts "clock tree limits met at the $corner corner"
