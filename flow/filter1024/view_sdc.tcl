source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source_sdc $flow_dir/rpr_fsu_$mode.sdc
set view_sdc $::env(VIEW_SDC)

# the final database at one corner, with the mode's constraints as the flow reads them
read_corner $corner
read_db $::env(VIEW_ODB)
read_constraints $source_sdc
read_corner_parasitics [file rootname $::env(VIEW_ODB)] $corner

# The view replaces each port budget that the flow takes from a clock's mean arrival
# with a plain number, so that a chip's STA session needs no file of the sign-off
# install. An input is late by its budget plus the arrival, and an output must leave
# by its budget less the arrival.
set input [open $source_sdc]
set lines [split [read $input] "\n"]
close $input
set clocks {}
set written {}
lappend written "# $mode mode at the $corner corner, written by view_sdc.tcl from\
  [file tail $source_sdc] on the final database"
foreach line $lines {
  if {[regexp {^source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend written "# port delays as numbers: the budget and the clock's mean arrival at the $corner corner"
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
    set arrival [mean_clock_arrival $clock]
    dict set clocks $name [list $clock $arrival]
    lappend written [format "# %s: mean arrival of %s %.3f ns" $name $clock $arrival]
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.+)$} $line \
               -> command name bound budget ports]} {
    if {![dict exists $clocks $name]} {
      error "$source_sdc: $name is not a mean arrival: $line"
    }
    lassign [dict get $clocks $name] clock arrival
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend written [format "%s -clock %s %s %.3f %s" $command $clock $bound $delay $ports]
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|/opt/signoff|_outside} $line]} {
    error "$source_sdc: line not turned into numbers: $line"
  } else {
    lappend written $line
  }
}
set output [open $view_sdc w]
puts $output [join $written "\n"]
close $output
puts "view sdc: $mode $corner, [dict size $clocks] mean arrivals, written to $view_sdc"
