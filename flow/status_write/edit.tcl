source [file join [file dirname [info script]] stage.tcl]

read_db $::env(ECO_INPUT)
set eco_dir $::env(ECO_DIR)
set report [open $eco_dir/edit.rpt w]

proc fail {message} {
  puts $::report "error: $message"
  close $::report
  error $message
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# terms of release 1.3's netlist
foreach {role name} $eco_term_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "net $name ($role) not found"
  }
  set term($role) $net
}
lassign $eco_status_pin status_name status_pin_name
set status_inst [[block] findInst $status_name]
if {$status_inst eq "NULL"} {
  fail "$status_name not found"
}
set status_pin [$status_inst findITerm $status_pin_name]
if {[$status_pin getNet] ne $term(refused)} {
  fail "$status_name/$status_pin_name is not on [$term(refused) getName]"
}
set flop [[block] findInst $eco_status_flop]
if {$flop eq "NULL"} {
  fail "$eco_status_flop not found"
}
set status_net [[lindex [$status_inst getITerms] end] getNet]
foreach iterm [$status_inst getITerms] {
  if {[$iterm isOutputSignal]} {
    set status_net [$iterm getNet]
  }
}
set flop_gate ""
foreach iterm [$status_net getITerms] {
  if {[$iterm isInputSignal]} {
    set flop_gate [$iterm getInst]
  }
}
set reaches 0
foreach iterm [$flop_gate getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] eq [[$flop findITerm D] getNet]} {
    set reaches 1
  }
}
if {!$reaches || [llength [$status_net getITerms]] != 2} {
  fail "$status_name does not reach [$flop getName]/D through one gate"
}
puts $report "status bit: [$flop getName]/D = [[$flop_gate getMaster] getName] [$flop_gate getName] of $status_name ([[$status_inst getMaster] getName]), whose $status_pin_name takes [$term(refused) getName]"

# new term
# A write to status is refused when the registers target takes a write at address 6.
# With the old refusal low and the registers target, the address is at most 6, so
# address bits 2 and 1 decode it. The multiplexer passes the old refusal or, when the
# term is set, the term itself.
set gates {
  address_gate sg13g2_nand2_1 {A address_2 B address_1 Y status_address_n}
  request_gate sg13g2_nand2_1 {A target_registers B is_write Y status_request_n}
  term_gate sg13g2_nor2_1 {A status_address_n B status_request_n Y status_write}
  refusal_gate sg13g2_mux2_1 {A0 refused A1 status_write S status_write X status_refused}
}
set new_nets {status_address_n status_request_n status_write status_refused}

# every net that gains a load must stay within the fanout limit
foreach role [dict keys [array get term]] {
  set loads [net_loads $term($role)]
  set gained 0
  foreach {gate master pins} $gates {
    foreach {pin source} $pins {
      if {$source eq $role && ![string match {[XY]} $pin]} {
        incr gained
      }
    }
  }
  if {$role eq "refused"} {
    incr gained -1
  }
  puts $report [format "term %-17s %-28s %d loads, %d after the edit" $role [$term($role) getName] $loads [expr {$loads + $gained}]]
  if {$loads + $gained > $eco_fanout_limit} {
    fail "[$term($role) getName] would drive [expr {$loads + $gained}] loads, over the fanout limit of $eco_fanout_limit"
  }
}

# Other nets' Metal2 wires from release 1.3's DEF (scripts/eco_def.py shapes). The
# changed nets keep their wires and the held route cannot move any other net's, so a
# spare whose pins lie under another net's Metal2 could not be reached.
set clearance [dbu $eco_pin_clearance]
set window [dbu 400]
set target_x 0
set target_y 0
set cells [list $status_inst]
foreach role [array names term] {
  foreach iterm [$term($role) getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
}
foreach inst $cells {
  lassign [centre $inst] x y
  incr target_x $x
  incr target_y $y
}
set target_x [expr {$target_x / [llength $cells]}]
set target_y [expr {$target_y / [llength $cells]}]
puts $report [format "target point %.1f %.1f, the centre of %d cells: %s" [microns $target_x] [microns $target_y] \
  [llength $cells] [join [lmap inst $cells {$inst getName}] ", "]]

set wire_shapes {}
set handle [open $::env(ECO_WIRE_SHAPES)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6} {
    fail "wire shapes: line not understood: $line"
  }
  lassign $line net layer x1 y1 x2 y2
  if {$layer eq "Metal2" && $x2 > $target_x - $window && $x1 < $target_x + $window \
      && $y2 > $target_y - $window && $y1 < $target_y + $window} {
    lappend wire_shapes [list $net $x1 $y1 $x2 $y2]
  }
}
close $handle
if {[llength $wire_shapes] == 0} {
  fail "wire shapes: no Metal2 shape near the configuration handler"
}

proc pin_blockers {inst ignored} {
  set blockers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {[$box xMin] - $::clearance}]
    set right [expr {[$box xMax] + $::clearance}]
    set bottom [expr {[$box yMin] - $::clearance}]
    set top [expr {[$box yMax] + $::clearance}]
    foreach shape $::wire_shapes {
      lassign $shape net x1 y1 x2 y2
      if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top && $net ni $ignored} {
        lappend blockers "[[$iterm getMTerm] getName]:$net"
      }
    }
  }
  return [lsort -unique $blockers]
}

# spares by master, nearest to the target point first
set spares {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    lassign [centre $inst] x y
    dict lappend spares [[$inst getMaster] getName] \
      [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
  }
}
set used {}
foreach {gate master pins} $gates {
  if {![dict exists $spares $master]} {
    fail "no spare $master"
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 [dict get $spares $master]] {
    lassign $candidate distance inst
    if {$inst in $used} {
      continue
    }
    set ignored {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend ignored [[$iterm getNet] getName]
      }
    }
    foreach {pin source} $pins {
      if {[info exists term($source)]} {
        lappend ignored [$term($source) getName]
      }
    }
    set blockers [pin_blockers $inst $ignored]
    if {[llength $blockers] == 0} {
      set chosen $inst
      puts $report [format "%s: chose %s, %.1f um from the target point" $gate [$inst getName] [microns $distance]]
      break
    }
    puts $report [format "%s: passed over %s, %.1f um from the target point: %s" $gate [$inst getName] \
      [microns $distance] [join $blockers ", "]]
  }
  if {$chosen eq ""} {
    fail "$gate: no spare $master with its pins clear of other nets' Metal2"
  }
  lappend used $chosen
  set spare($gate) $chosen
}

# connections
set changed {}
proc note_change {net kind} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] [list $kind [net_loads $net]]
  }
}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    puts $::pins "leave [$old getName] [$inst getName] [[$iterm getMTerm] getName] [pin_box $iterm]"
    set tied [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tied
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  puts $::pins "join [$net getName] [$inst getName] [[$iterm getMTerm] getName] [pin_box $iterm]"
}
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set pins [open $eco_dir/pins.txt w]
foreach name $new_nets {
  set net [odb::dbNet_create [block] u_cfg_handler/$name]
  if {$net eq "NULL"} {
    fail "u_cfg_handler/$name exists already"
  }
  set term($name) $net
  dict set changed [$net getName] [list new 0]
}
foreach {gate master pins_of_gate} $gates {
  foreach {pin source} $pins_of_gate {
    set iterm [$spare($gate) findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      note_change $old tie
    }
    note_change $term($source) [expr {[dict exists $changed [$term($source) getName]] ? "new" : "gains"}]
    reconnect $iterm $term($source)
  }
}
note_change $term(refused) gains
reconnect $status_pin $term(status_refused)
close $pins

# Every pin of a used spare with its net, for the spare cell check.
set list [open $eco_dir/used_spares.txt w]
puts $list "# spare gates used by the status_write ECO: instance, pin, net"
foreach {gate master pins_of_gate} $gates {
  foreach {pin source} $pins_of_gate {
    puts $list "[$spare($gate) getName] $pin [$term($source) getName]"
  }
}
close $list

# pins left on each changed net, whose wires the cut-back keeps
set pins [open $eco_dir/pins.txt a]
dict for {name entry} $changed {
  foreach iterm [[[block] findNet $name] getITerms] {
    puts $pins "stay $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_box $iterm]"
  }
}
close $pins

# changed nets, with their loads before and after
set names [open $eco_dir/changed_nets.txt w]
puts $report "changed nets: [dict size $changed]"
dict for {name entry} $changed {
  lassign $entry kind before
  set net [[block] findNet $name]
  puts $names "$name $kind"
  puts $report [format "net %-34s %-5s loads %d before, %d after" $name $kind $before [net_loads $net]]
  odb::dbBoolProperty_create $net eco_reroute 1
}
close $names

check_placement -verbose
close $report
# release 1.3's wires with the edited connections, for the route's DEF steps
write_def $eco_dir/route_in.def
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
