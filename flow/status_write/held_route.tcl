# Scratch session of the status_write route. The DEF holds every net but the ones to
# route as special wiring, which both routers take as fixed, and each net that gains a
# pin as its new pins and a block pin on the kept wire that the branch joins. It is
# read from DEF, since the ECO's database holds the nets as regular nets.
source [file join [file dirname [info script]] stage.tcl]
set eco_dir $::env(ECO_DIR)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $eco_dir/route_held.def

set routed {}
set names [open $eco_dir/route_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "$name is not a regular net of the scratch database"
  }
  lappend routed $net
}
close $names
set regular 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
if {$regular != [llength $routed]} {
  error "the scratch database holds $regular regular nets, not the [llength $routed] to route"
}
puts "eco held route: [llength $routed] nets to route, every other net held as special wiring"

# Metal2 to Metal4 alone, so that Via4 and the layers above stay as they are
set layers [join [list Metal2 [lindex $eco_layers 1]] -]
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
  if {$layer ne "Metal5"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -guide_file $eco_dir/route_nets.guide -allow_congestion -verbose
set top [[[ord::get_db_tech] findLayer [lindex $eco_layers 1]] getRoutingLevel]
foreach net $routed {
  set count 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top} {
      error "[$net getName] has a guide on [[$guide getLayer] getName]"
    }
    incr count
  }
  if {$count == 0} {
    error "[$net getName] has no guide"
  }
  puts "eco held route: [$net getName] has $count guides"
}

# A long Metal3 run into a spare's gate breaks the antenna rule, and no diode may be
# added. The run is broken by a jumper on Metal4 instead: a blockage on Metal2 and
# Metal3 across the net's longest Metal3 guide, three routing cells from the gate's end,
# leaves Metal4 as the way over. The nets that the splice found over the rule are
# listed in jumper_nets.txt, and the blockages exist in this scratch database alone.
proc add_jumper {net} {
  set tech [ord::get_db_tech]
  set metal3 [$tech findLayer Metal3]
  set cell 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set size [expr {min([$box dx], [$box dy])}]
    if {$cell == 0 || $size < $cell} {
      set cell $size
    }
  }
  set reach [expr {8 * $cell}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] ne $metal3 || [$box dx] < 5 * $cell} {
        continue
      }
      set distance [expr {min(abs([$box xMin] - $x), abs([$box xMax] - $x)) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
    if {$best eq ""} {
      continue
    }
    set box [lindex $best 1]
    if {abs([$box xMin] - $x) <= abs([$box xMax] - $x)} {
      set gap [expr {[$box xMin] + 3 * $cell}]
    } else {
      set gap [expr {[$box xMax] - 3 * $cell - $cell / 4}]
    }
    foreach layer {Metal2 Metal3} {
      odb::dbObstruction_create [block] [$tech findLayer $layer] $gap [expr {[$box yMin] - $reach}] \
        [expr {$gap + $cell / 4}] [expr {[$box yMax] + $reach}]
    }
    puts [format "eco held route: jumper on %s at %.1f um, %.1f to %.1f um, beside %s" [$net getName] \
      [microns $gap] [microns [expr {[$box yMin] - $reach}]] [microns [expr {[$box yMax] + $reach}]] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set jumpers {}
if {[file exists $eco_dir/jumper_nets.txt]} {
  set handle [open $eco_dir/jumper_nets.txt]
  set jumpers [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
foreach name $jumpers {
  set net [[block] findNet $name]
  if {$net eq "NULL" || $net ni $routed} {
    error "$name in jumper_nets.txt is not a net to route"
  }
  add_jumper $net
}
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

write_def $eco_dir/route_held_routed.def
puts "eco held route: wrote $eco_dir/route_held_routed.def"

# The router writes the violations left after its last pass to the report: any line
# there stops the stage, as does a net without a wire.
if {![file exists $eco_dir/route_drc.rpt]} {
  error "the detailed router wrote no violation report"
}
set report [open $eco_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {[file size $eco_dir/route_drc.rpt] > 0 && $violations == 0} {
  error "the violation report is not empty but holds no violation line"
}
puts "eco held route: $violations violations left"
if {$violations > 0} {
  error "the detailed router left $violations violations"
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire after the held route"
  }
}
