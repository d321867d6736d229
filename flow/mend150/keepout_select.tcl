# Release 2.1's keep-out selection is release 2.0's (keepout_select_copy.tcl, a link
# sourced from this folder so that it sets up the stage from here), with the nets of
# the file KEEPOUT_FREED added to the nets that it routes. That file lists held nets
# that an earlier held route of the same round left in a violation
# (scripts/keepout_freed.py): held as special wiring, such a net cannot step aside, so
# it is routed again on its own guides with the nets in reach. A freed net must be a
# regular signal or clock net outside the spare islands, whose own nets stay held under
# the blockages. The freed nets are added each time the sourced script writes its list
# of nets to route.
set freed_nets {}
if {[info exists ::env(KEEPOUT_FREED)] && $::env(KEEPOUT_FREED) ne ""} {
  set handle [open $::env(KEEPOUT_FREED)]
  set freed_nets [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
set freed_checked 0

proc add_freed_nets {args} {
  if {[llength $::freed_nets] == 0} {
    return
  }
  if {!$::freed_checked} {
    foreach name $::freed_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "spare keep-out: the freed net $name is not in the design"
      }
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "spare keep-out: the freed net $name is special or a supply"
      }
      if {[llength [net_islands $net]] > 0} {
        error "spare keep-out: the freed net $name belongs to a spare island"
      }
    }
    set ::freed_checked 1
    puts "spare keep-out: [llength $::freed_nets] held nets freed by an earlier held route routed again: $::freed_nets"
  }
  set ::nets [lsort -unique [concat $::nets $::freed_nets]]
}

trace add variable ::nets write add_freed_nets
source [file join [file dirname [info script]] keepout_select_copy.tcl]
