set block [ord::get_db_block]
set out $::env(PICTURE_DIR)
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true

set gates {}
foreach ringlet {0 1} {
  set gate [$block findInst u_ringlet${ringlet}_lookup/hop_mismatch_gate]
  if {$gate eq "NULL"} {
    error "u_ringlet${ringlet}_lookup/hop_mismatch_gate is not in the database"
  }
  lappend gates $ringlet $gate
}

# whole die: macros named, gates marked by a ruler from their label
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend names [add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 16 \
      [string map {/u_macro ""} [$inst getName]]]
  }
}
foreach {ringlet gate} $gates {
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::highlight_inst [$gate getName] 4
  gui::add_ruler [expr {$x - 330}] [expr {$y + 40}] $x $y "" "" 0
  add_label -position [list [expr {$x - 335}] [expr {$y + 40}]] -anchor "right center" -color yellow -size 18 \
    "ringlet $ringlet hop_mismatch_gate"
}
gui::fit
save_image -width 1400 $out/eco_die.png

# close views: the gate and its three nets
gui::clear_labels
gui::clear_rulers
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set colours {green yellow cyan}
foreach {ringlet gate} $gates {
  gui::clear_highlights -1
  gui::clear_labels
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set group 0
  foreach pin {A B X} {
    set net [[$gate findITerm $pin] getNet]
    gui::highlight_net [$net getName] $group
    add_label -position [list [expr {$x - 14.5}] [expr {$y + 13.5 - 1.2 * $group}]] -anchor "left center" \
      -color [lindex $colours $group] -size 14 "$pin: [$net getName]"
    incr group
  }
  gui::highlight_inst [$gate getName] 4
  add_label -position [list [expr {$x - 14.5}] [expr {$y - 14}]] -anchor "left center" -color white -size 14 \
    "[$gate getName] ([[$gate getMaster] getName])"
  save_image -area [list [expr {$x - 15}] [expr {$y - 15}] [expr {$x + 15}] [expr {$y + 15}]] -width 900 \
    $out/eco_gate$ringlet.png
}
