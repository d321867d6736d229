source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set check $::env(ECO_CHECK)

# one corner and one mode a session, read as sign-off reads them
read_corner $corner
read_db $::env(ECO_INPUT)
plain_names
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets changed by an earlier session keep their old wires until the reroute.
read_corner_parasitics $::env(ECO_PARASITICS) $corner
read_constraints $flow_dir/rpr_fsu_$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc report_eco {when} {
  # the fanout count crashes this OpenROAD build (signal 11 in CheckFanouts)
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s %s %s %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance" \
    $::mode $::corner $::check $when [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $slew $capacitance]
  return [expr {$slew + $capacitance}]
}
set electrical [report_eco before]

# Each capture pin that misses hold gets delay cells of its own right in front of it,
# so that no hold delay lands on a net that setup-critical loads share (the reset and
# enable fanout trees). An output port takes them ahead of its port buffer. A pin
# whose setup slack cannot pay for the delay is left and reported.
proc repair_hold_at_pins {} {
  # delay of each cell at a light load, from the kit's Liberty
  set delays [dict get {
    fast {sg13g2_dlygate4sd1_1 0.15 sg13g2_dlygate4sd2_1 0.19 sg13g2_dlygate4sd3_1 0.32}
    slow {sg13g2_dlygate4sd1_1 0.33 sg13g2_dlygate4sd2_1 0.41 sg13g2_dlygate4sd3_1 0.71}
  } $::corner]
  set added 0
  set skipped {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pins {}
    foreach end $ends {
      set pin [[$end vertex] pin]
      set name [get_full_name $pin]
      if {[dict exists $pins $name] || $name in $skipped} {
        continue
      }
      if {[$pin is_top_level_port]} {
        set pin [port_buffer_input $pin]
        if {$pin eq ""} {
          lappend skipped $name
          continue
        }
      }
      dict set pins $name [list $pin [expr {$::hold_margin - [$end slack] * 1e9}]]
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name entry} $pins {
      lassign $entry pin deficit
      set cell sg13g2_dlygate4sd3_1
      dict for {candidate delay} $delays {
        if {$delay >= $deficit} {
          set cell $candidate
          break
        }
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < [dict get $delays $cell] + $::eco_setup_margin} {
        lappend skipped $name
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr added
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    }
    puts "eco hold pass $pass: [dict size $pins] pins, $added delay cells in all"
  }
  if {[llength $skipped] > 0} {
    puts "eco hold left for setup or without a driver: [join $skipped]"
  }
}

# The tree's padding left clock buffers with up to 16 loads, and repair_design leaves
# clock nets alone. Such a buffer gets a twin beside it on the same input, which takes
# the loads nearest to it on its own net.
proc split_clock_fanout {} {
  set split 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::clock_buffers} {
      continue
    }
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set sorted {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend sorted [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set name [$inst getName]_split
    set twin [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    foreach entry [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr split
  }
  puts "eco clock buffers split: $split"
}

# input pin of the buffer that drives an output port
proc port_buffer_input {port} {
  set bterm [[block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [get_pins [[$iterm getInst] getName]/[[$input getMTerm] getName]]
        }
      }
    }
  }
  return ""
}

# Repair cannot rebuffer a net whose wires come from the extracted SPEF (RSZ-0075), so a
# small gate was left driving a routed wire of over 200 fF on the worst paths. Each
# driver on a failing setup path that carries more than the strong load, and each
# driver of a net over its slew limit or above a share of its capacitance limit, gets
# a strong buffer beside it that takes over the wire. The new nets have no extracted wires in this session, so
# this is the last change of the setup session.
# report_net gives one figure where the low and high capacitance are equal.
proc total_capacitance {net_name} {
  tee -quiet -variable text [list report_net -digits 4 $net_name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance for $net_name"
  }
  if {$high eq ""} {
    set high $low
  }
  return [expr {$high * 1000.0}]
}

proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# drivers on setup paths under the setup target that carry more than the strong load
proc path_drivers {} {
  set drivers [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $::eco_setup_target -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getName] in $::eco_strong_cells} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [dict exists $drivers [$net getName]]} {
        continue
      }
      if {[total_capacitance [get_full_name [get_nets -of_objects $pin]]] > $::eco_strong_load} {
        dict set drivers [$net getName] $iterm
      }
    }
  }
  return $drivers
}

# Drivers of nets over their slew or capacitance limit, and of nets whose load is
# above the capacitance ratio of the limit: a reroute of a near net, or a delay cell
# at one of its pins, took such a net over its limit after the last check.
proc electrical_drivers {} {
  set drivers [dict create]
  set pins {}
  tee -quiet -variable text {report_check_types -max_slew -violators}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      lappend pins $name
    }
  }
  set_cmd_units -capacitance fF
  tee -quiet -variable text {report_check_types -max_capacitance -max_count 100000}
  set_cmd_units -capacitance pF
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit cap]} {
      incr read
      if {$cap > $::eco_cap_ratio * $limit} {
        lappend pins $name
      }
    }
  }
  if {$read == 0} {
    error "no capacitance check read"
  }
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isOutputSignal]} {
      set iterm [net_driver $iterm]
    }
    if {$iterm eq "" || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [[[$iterm getInst] getMaster] getName] eq $::eco_strong_buffer} {
      continue
    }
    dict set drivers [[$iterm getNet] getName] $iterm
  }
  return $drivers
}

proc buffer_weak_drivers {drivers} {
  set added 0
  dict for {net_name iterm} $drivers {
    lassign [$iterm getAvgXY] found x y
    incr added
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::eco_strong_buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_drive_$added -net_name eco_drive_net_$added
  }
  return $added
}

if {$check eq "report"} {
  exit
}
# Last ECO round of the recovery variant (stage 6_2_eco): a copy of the variant's ECO
# script whose setup session puts in its strong buffers before repair_timing and runs
# no repair_design.
# The recovery variant repairs setup towards a target above zero, since the reroute
# after the repairs moves the slack (run signoff_eighth: -0.036 ns after the setup
# session, -0.268 ns once rerouted) and the release asks for +0.050 ns at sign-off.
# The target is set here and not in the variant's settings, which every stage reads.
# The hold repair keeps the flow's eco_setup_margin.
set eco_setup_target 0.08
# Its hold sessions act below a target above zero as well: in run signoff_twelfth the
# last round's shift session saw +0.004 ns at the fast corner and, acting only below
# zero, left it, and sign-off read +0.009 ns in shift and capture (cfg_in_data[3] to
# u_cfg_handler/cfg_access_data[3]) against release 1.3's hold goal of +0.030 ns.
# Pins below the flow's hold_margin then get their delay cells, as in any hold session.
set eco_hold_target 0.04
# The last round also buffers drivers of lighter routed loads on those paths: the
# nand4_1 on the worst path of run signoff_ninth drove 94 fF with a 1.69 ns slew.
set eco_strong_load 80.0
# sta::worst_slack_cmd gives seconds, and the targets are set in ns.
if {$check eq "setup"} {
  set worst [expr {[sta::worst_slack_cmd max] - $eco_setup_target * 1e-9}]
} elseif {$check eq "electrical"} {
  set worst 0
  set electrical [dict size [electrical_drivers]]
} else {
  set worst [expr {[sta::worst_slack_cmd min] - $eco_hold_target * 1e-9}]
  set electrical 0
}
if {$worst >= 0 && $electrical == 0} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  puts "saved $::env(ECO_OUTPUT)"
  exit
}

# cells, places and nets before the repair
set before [dict create]
foreach inst [[block] getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}

# Buffers in front of a kept clock gate fail (RSZ-3006) while the gate is dont-touch,
# so the kept cells are released for the repair. Their kit cells are all on the
# dont-use list and cannot be swapped.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
# The incremental global route gives guides to the nets that the repair creates or
# changes in this session. It cannot route a net that an earlier session made, so
# each session routes its own.
remove_fillers
global_route -start_incremental
if {$check eq "setup"} {
  # Last round: the strong buffers go in first, while every net still has its extracted
  # wires, and repair_design is not run. In run signoff_ninth the setup session's
  # repair_design counted eight antenna diodes as loads on the net of fanout9010 and
  # split it with an sg13g2_buf_2 (fanout9036) that then drove 792 fF over 1,966 um,
  # and repair_timing, which ran first, had left the weak drivers of the worst path
  # (u_values_hold/_094_ at 197 fF, u_ringlet1_lookup/_4089_ at 94 fF) unbuffered.
  split_clock_fanout
  set drivers [path_drivers]
  set on_paths [dict size $drivers]
  set drivers [dict merge $drivers [electrical_drivers]]
  puts "eco strong buffers: [buffer_weak_drivers $drivers], $on_paths of them on failing paths"
  repair_timing -setup -setup_margin $eco_setup_target -skip_last_gasp
} elseif {$check eq "electrical"} {
  puts "eco strong buffers: [buffer_weak_drivers [electrical_drivers]] for slew and capacitance"
} else {
  repair_hold_at_pins
}
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Unchanged cells stay where they are, so that only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# nets to reroute
# Every net of a new, moved, resized or removed cell is marked, and so is every net
# that gained or lost a pin. The route step removes the wires of the marked nets. The
# mark is a property of the net, so it survives the sessions.
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  if {![dict exists $before $name]} {
    set changed $nets
  } elseif {[dict get $before $name] eq $now} {
    set changed {}
  } else {
    set changed [concat $nets [lindex [dict get $before $name] 3]]
  }
  foreach net $changed {
    dict set touched $net 1
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net [lindex $state 3] {
    dict set touched $net 1
  }
}
set marked 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
    incr marked
  }
}
puts "eco $mode $corner $check: [dict size $touched] nets touched, $marked newly marked"
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
