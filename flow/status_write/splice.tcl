# The splice of release 1.1.1's ECO route (flow/hop_mismatch_splice.tcl) writes the
# changed nets' wires into the edited database and stops on a rule or antenna
# violation. An antenna violation here lists the changed nets over the rule, for a
# jumper in the next held route.
source [file join [file dirname [info script]] stage.tcl]
set splice_dir $::env(ECO_ROUTE_DIR)
file delete $splice_dir/antenna_nets.txt
set failed [catch {source $flow_dir/hop_mismatch_splice.tcl} message]
set violators {}
if {$failed} {
  if {$message ne "antenna violations after the ECO route"} {
    error $message
  }
  set names [open $splice_dir/route_nets.txt]
  foreach name [split [string trim [read $names]] "\n"] {
    if {[check_antennas -net $name] > 0} {
      lappend violators $name
    }
  }
  close $names
  if {[llength $violators] == 0} {
    error "antenna violations on nets that the ECO did not change"
  }
  puts "eco splice: [llength $violators] changed nets over the antenna rule: [join $violators ", "]"
}
set handle [open $splice_dir/antenna_nets.txt w]
puts -nonewline $handle [join $violators "\n"]
close $handle
