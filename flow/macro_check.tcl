# macro legality: inside the core, on the grid, no overlap, R0 or MX
set problems {}
set grid [dbu 0.005]
set core [[block] getCoreArea]
set boxes {}
foreach inst [macro_instances] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name is in [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength [macro_instances]] == 0} {
  lappend problems "no macros found"
}
if {[llength $problems] > 0} {
  error "illegal macros: [join $problems "; "]"
}
puts "[llength [macro_instances]] macros legal"
