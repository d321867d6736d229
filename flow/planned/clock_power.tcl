source [file join [file dirname [info script]] stage.tcl]

# Clock network power of a tree-stage or later database at the typical corner, with
# placement parasitics, on the activity of an earlier sign-off run. A clock gate copy
# takes its gate's activity, and every other cell of the clock network switches at
# its domain clock's rate. The figure is an estimate for judging trees before routing.
read_corner typ
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
# the activity file sets every pin that it names
source $::env(POWER_ACTIVITY)

# the gate copies
set plan [open $::env(POWER_PLAN)]
set copies [dict create]
while {[gets $plan line] >= 0} {
  if {[regexp {^copy (\S+) of (\S+)$} $line -> copy gate]} {
    dict set copies $copy $gate
  }
}
close $plan
dict for {copy gate} $copies {
  foreach pin {GATE SCE CLK GCLK} {
    set name [string map {\\ {} / .} $gate].$pin
    if {![info exists ::so::activity($name)]} {
      error "no activity for $gate/$pin"
    }
    sta::set_power_pin_activity [get_pins $copy/$pin] {*}$::so::activity($name)
  }
}

set groups [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^(clock_|clkbuf|clk_core_port)} $name] && $master ne "sg13g2_slgcp_1" && ![string match *_drive* $name]} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $groups $master]} {
    dict set groups $master 0.0
  }
  dict set groups $master [expr {[dict get $groups $master] + $total}]
}
set sum 0
dict for {master watts} $groups {
  puts [format "clock power %-18s %7.3f mW" $master [expr {$watts * 1e3}]]
  set sum [expr {$sum + $watts}]
}
puts [format "clock power total %.3f mW" [expr {$sum * 1e3}]]
