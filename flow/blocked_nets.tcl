source [file join [file dirname [info script]] stage.tcl]
load_stage $::env(BLOCKED_ODB)

# A net is blocked when a macro lies between its lowest and highest cell and covers
# its whole x range, because no route crosses a macro from north to south.
set macros {}
foreach inst [macro_instances] {
  lappend macros [$inst getBBox]
}

set blocked 0
set groups [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach macro $macros {
    if {[$macro yMin] > $y_low && [$macro yMax] < $y_high && [$macro xMin] <= $x_low && [$macro xMax] >= $x_high} {
      incr blocked
      regsub {\\?\[.*$} [$net getName] "" group
      regsub {[0-9]+$} $group "" group
      dict incr groups $group
      break
    }
  }
}

puts "blocked nets $blocked"
foreach {group count} [lsort -stride 2 -integer -index 1 -decreasing $groups] {
  if {$count >= 4} {
    puts [format "%6d %s" $count $group]
  }
}
