source [file join [file dirname [file normalize [info script]]] .. planned global_place.tcl]
source [file join [file dirname [file normalize [info script]]] stage.tcl]

# capture flops at the copy banks
# The bank's clock to output leaves about 0.45 ns for the wire at the slow corner, so
# every flop that takes a bank's read data stands in the channel right past the keep-out
# at its B_DOUT pin, and is kept there as firm.
set captured {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $capture_bank_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match $capture_bank_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "$name drives [llength $loads] loads, not one flop's D"
    }
    set flop [[lindex $loads 0] getInst]
    set master [$flop getMaster]
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set flop_y [expr {[$box yMin] - [dbu $macro_halo] - [$master getHeight]}]
    } else {
      set flop_y [expr {[$box yMax] + [dbu $macro_halo]}]
    }
    $flop setLocation [expr {$x - [$master getWidth] / 2}] $flop_y
    $flop setPlacementStatus PLACED
    lappend captured $flop
  }
}
detailed_placement
foreach flop $captured {
  $flop setPlacementStatus FIRM
}
puts "[llength $captured] capture flops placed at the copy banks"
check_placement -verbose

save_stage 3_1_place
