source [file join [file dirname [info script]] stage.tcl]
set mode $::env(HOLD_MODE)

# Hold is repaired with the fast corner alone, because with both corners loaded the
# divided clocks arrive too late at the fast corner and short crossing paths look
# like hold misses. In the two-corner session over 3,000 delay cells went in.
# Each mode is repaired in a session of its own on the previous mode's database.
read_corner fast
read_db $stage_dir/$::env(HOLD_FROM).odb
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
estimate_parasitics -placement
puts "$mode hold before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Hold buffers in front of a kept clock gate fail (RSZ-3009) while the gate is
# dont-touch, so the kept cells are released for the repair. Their kit cells are all
# on the dont-use list and cannot be swapped.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
# input port buffers as delay cells
# Most hold misses in the functional mode are at input ports, whose minimum delay of
# zero counts from the mean clock arrival, so a port register on a late leaf needs a
# delay cell behind its port buffer (367 in release 1.1.1). Where the port buffer
# drives that register alone, the buffer itself becomes the delay cell. The inputs'
# budgets leave over 3 ns at the slow corner, and setup is repaired after hold.
if {$mode eq "func"} {
  set delay_master [[ord::get_db] findMaster $port_delay_cell]
  set swapped 0
  foreach inst [[block] getInsts] {
    if {![regexp {^input[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [llength [[$output getNet] getITerms]]
    set pin [get_pins [$inst getName]/X]
    if {$loads != 2 || [get_property $pin slack_min] >= $hold_margin} {
      continue
    }
    $inst swapMaster $delay_master
    incr swapped
  }
  puts "$swapped input port buffers set to $port_delay_cell"
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin $hold_margin
foreach inst $kept {
  $inst setDoNotTouch 1
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "$mode hold after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

save_stage $::env(HOLD_TO)
