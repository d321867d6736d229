read_db $::env(COLUMN_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# macros from north to south
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box yMax] [$box yMin] [$box xMin] [$box xMax] [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient]]
  }
}
set boxes [lsort -integer -decreasing -index 0 $boxes]
if {[llength $boxes] != 9} {
  error "[llength $boxes] macros, not nine"
}

set core [$block getCoreArea]
set west [lindex [lindex $boxes 0] 2]
set east $west
puts "macro                                      master                             orient  x (um)             y (um)"
foreach entry $boxes {
  lassign $entry top bottom left right name master orient
  set west [expr {min($west, $left)}]
  set east [expr {max($east, $right)}]
  puts [format "%-42s %-34s %-7s %8.2f %8.2f  %8.2f %8.2f" $name $master $orient \
    [microns $left] [microns $right] [microns $bottom] [microns $top]]
}

# space between macros down the column
puts ""
set previous ""
foreach entry $boxes {
  if {$previous ne ""} {
    puts [format "space %-42s to %-42s %7.2f um" [lindex $previous 4] [lindex $entry 4] \
      [microns [expr {[lindex $previous 1] - [lindex $entry 0]}]]]
  }
  set previous $entry
}
puts ""
puts [format "column x %.2f to %.2f um, west strip %.2f um, east strip %.2f um" [microns $west] [microns $east] \
  [microns [expr {$west - [$core xMin]}]] [microns [expr {[$core xMax] - $east}]]]
