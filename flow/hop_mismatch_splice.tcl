# Last step of the hop_mismatch ECO route: the ECO's edited database takes the wires
# that the held route gave the marked nets (scripts/eco_def.py splice writes them as
# wire encoder calls), and no other net's wires are touched.
source [file join [file dirname [info script]] stage.tcl]
set route_dir $::env(ECO_ROUTE_DIR)
read_db $::env(ECO_INPUT)
set tech [ord::get_db_tech]

set marked {}
foreach net [[block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_reroute] ne "NULL"} {
    lappend marked $net
  }
}
set names [open $route_dir/route_nets.txt]
set listed [lsort [split [string trim [read $names]] "\n"]]
close $names
set marked_names {}
foreach net $marked {
  lappend marked_names [$net getName]
}
if {[lsort $marked_names] ne $listed} {
  error "the routed nets ($listed) are not the marked nets ($marked_names)"
}

proc eco_wire_begin {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    error "$name is not a marked net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set ::eco_net $name
  set ::eco_box($name) {}
  set ::eco_wire [odb::dbWire_create $net]
  set ::eco_encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $::eco_encoder $::eco_wire
}
proc eco_wire_path {layer} {
  set found [$::tech findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer"
  }
  odb::dbWireEncoder_newPath $::eco_encoder $found ROUTED
}
proc eco_wire_point {x y args} {
  odb::dbWireEncoder_addPoint $::eco_encoder $x $y {*}$args
  set box $::eco_box($::eco_net)
  if {$box eq ""} {
    set box [list $x $y $x $y]
  }
  lassign $box left bottom right top
  set ::eco_box($::eco_net) [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
    [expr {max($right, $x)}] [expr {max($top, $y)}]]
}
proc eco_wire_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    odb::dbWireEncoder_addTechVia $::eco_encoder $via
    return
  }
  set via [[block] findVia $name]
  if {$via eq "NULL"} {
    error "no via $name in the ECO database"
  }
  odb::dbWireEncoder_addVia $::eco_encoder $via
}
proc eco_wire_rect {dx1 dy1 dx2 dy2} {
  odb::dbWireEncoder_addRect $::eco_encoder $dx1 $dy1 $dx2 $dy2
}
proc eco_wire_end {} {
  odb::dbWireEncoder_end $::eco_encoder
  odb::delete_dbWireEncoder $::eco_encoder
}
source $route_dir/route_wires.tcl

foreach net $marked {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire after the splice"
  }
}

# The router's own rule check over the region of the changed nets, on this database's
# real wires: every violation there stops the stage.
set margin [expr {5 * [$tech getDbUnitsPerMicron]}]
set regions {}
foreach net $marked {
  lassign $::eco_box([$net getName]) left bottom right top
  set region [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]]
  set report $route_dir/region_drc_[llength $regions].rpt
  file delete $report
  drt::check_drc -box $region -output_file $report
  if {![file exists $report]} {
    error "the rule check wrote no report for [$net getName]"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {[file size $report] > 0 && $violations == 0} {
    error "$report is not empty but holds no violation line"
  }
  puts [format "eco route: rule check over %s (%.1f %.1f %.1f %.1f um): %d violations" [$net getName] \
    {*}[lmap v $region {microns $v}] $violations]
  if {$violations > 0} {
    error "the rule check found $violations violations around [$net getName] ($report)"
  }
  lappend regions $region
}

# A diode would need free sites, and there are none, so an antenna violation on the
# new wires stops the stage.
set violations [check_antennas]
puts "eco route: $violations antenna violations"
if {$violations > 0} {
  error "antenna violations after the ECO route"
}

foreach net $marked {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_reroute]
}
check_placement -verbose
write_def $route_dir/route_spliced.def
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
