# The keep-out route's scratch session (flow/hop_mismatch_held_route.tcl) with the
# variant's masters.
source [file join [file dirname [info script]] stage.tcl]
set route_dir $::env(ECO_ROUTE_DIR)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $library_masters {
  read_lef $sram/lef/$macro.lef
}
read_def $route_dir/route_held.def
read_guides $route_dir/route_nets.guide

set marked {}
set names [open $route_dir/route_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "$name is not a regular net of the scratch database"
  }
  lappend marked $net
}
close $names
set regular 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
if {$regular != [llength $marked]} {
  error "the scratch database holds $regular regular nets, not the [llength $marked] marked ones"
}
puts "eco held route: [llength $marked] nets to route, every other net held as special wiring"

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1
write_def $route_dir/route_held_routed.def
puts "eco held route: wrote $route_dir/route_held_routed.def"

# The router writes its violations left after the last pass to the report: any line
# there stops the stage, as does a marked net without a wire.
if {![file exists $route_dir/route_drc.rpt]} {
  error "the detailed router wrote no violation report"
}
set report [open $route_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {[file size $route_dir/route_drc.rpt] > 0 && $violations == 0} {
  error "the violation report is not empty but holds no violation line"
}
puts "eco held route: $violations violations left"
if {$violations > 0} {
  error "the detailed router left $violations violations"
}
foreach net $marked {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire after the held route"
  }
}
