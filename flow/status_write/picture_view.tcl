set block [ord::get_db_block]
set out $::env(PICTURE_DIR)
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# used spares and their nets, from the ECO's list
set gates {}
set nets {}
set handle [open $::env(PICTURE_SPARES)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#" || ![regexp {^(\S+) (\S+) (\S+)$} $line -> name pin net]} {
    continue
  }
  if {[$block findInst $name] eq "NULL" || [$block findNet $net] eq "NULL"} {
    error "$name or $net is not in the database"
  }
  if {$name ni $gates} {
    lappend gates $name
  }
  dict lappend nets $name $pin $net
}
close $handle
if {[llength $gates] == 0} {
  error "no used spare in $::env(PICTURE_SPARES)"
}

# whole die: macros named, the changed nets highlighted, the gates named
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 16 \
      [string map {/u_macro ""} [$inst getName]]
  }
}
set group 0
set shown {}
foreach gate $gates {
  foreach {pin net} [dict get $nets $gate] {
    if {$net ni $shown} {
      gui::highlight_net $net [expr {$group % 8}]
      lappend shown $net
      incr group
    }
  }
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
foreach gate $gates {
  set box [[$block findInst $gate] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::highlight_inst $gate 4
  if {$x > $middle} {
    add_label -position [list [expr {$x - 12}] $y] -anchor "right center" -color yellow -size 18 $gate
  } else {
    add_label -position [list [expr {$x + 12}] $y] -anchor "left center" -color yellow -size 18 $gate
  }
}
gui::fit
save_image -width 1400 $out/die.png

# close views: each gate and the nets on its pins
gui::clear_labels
gui::clear_highlights -1
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set colours {green yellow cyan magenta}
set index 0
foreach gate $gates {
  gui::clear_highlights -1
  gui::clear_labels
  set inst [$block findInst $gate]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set group 0
  foreach {pin net} [dict get $nets $gate] {
    gui::highlight_net $net $group
    add_label -position [list [expr {$x - 14.5}] [expr {$y + 13.5 - 1.2 * $group}]] -anchor "left center" \
      -color [lindex $colours $group] -size 14 "$pin: $net"
    incr group
  }
  gui::highlight_inst $gate 4
  add_label -position [list [expr {$x - 14.5}] [expr {$y - 14}]] -anchor "left center" -color white -size 14 \
    "$gate ([[$inst getMaster] getName])"
  save_image -area [list [expr {$x - 15}] [expr {$y - 15}] [expr {$x + 15}] [expr {$y + 15}]] -width 700 \
    $out/gate$index.png
  incr index
}
