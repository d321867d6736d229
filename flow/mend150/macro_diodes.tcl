# Release 2.1's diode stage, on the last ECO stage's routed database: an antenna diode
# (antenna_diode of the settings) beside every SRAM input pin and beside every gate
# that an SRAM output drives.
#
# The SRAMs' own metal and gates lie inside their layouts, which the router's antenna
# check does not read, so a net across an SRAM's edge can break the kit's antenna rule
# in the GDS while check_antennas passes it. A diode joined to the pin by the pin's
# own short wire protects the gate whatever the rest of the net's route is. Each diode
# is put at the pin (or at the driven cell) and legalized with every other cell held,
# so that it takes the nearest free site; its net is marked for the ECO route
# (eco_route.tcl), which reroutes it and fills the rows again.
#
# DIODE_INPUT, DIODE_OUTPUT: databases; DIODE_REPORT: one line a diode with its pin
# and its distance to the pin. A diode further than diode_reach from its pin stops the
# stage. No row lies within macro_halo of an SRAM, so an input pin's diode stands in
# the rows outside the halo: in the first layout with diodes, 18 to 35 um from the pin.
source [file join [file dirname [info script]] stage.tcl]

set diode_reach [expr {$macro_halo + 25.0}]

read_db $::env(DIODE_INPUT)
remove_fillers

set master [[ord::get_db] findMaster $antenna_diode]
if {$master eq "NULL"} {
  error "macro diodes: no master $antenna_diode"
}
set dbu [[block] getDbUnitsPerMicron]
set height [$master getHeight]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mark_net {net} {
  if {[odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
  }
}

# targets: pin, net, location to start from
set targets {}
set macros 0
foreach inst [macro_instances] {
  incr macros
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      # the row beside the pin's edge of the SRAM
      lassign [center [$iterm getBBox]] x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $height}]
      } else {
        set y [$box yMax]
      }
      lappend targets [list $iterm $net $x $y]
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          error "macro diodes: [$iterm getName] drives the SRAM pin [$load getName]"
        }
        lassign [center [$load getBBox]] x y
        lappend targets [list $load $net $x $y]
      }
    } else {
      error "macro diodes: signal pin [$iterm getName] of direction $direction"
    }
  }
}
if {$macros == 0 || [llength $targets] == 0} {
  error "macro diodes: $macros SRAMs and [llength $targets] pins found"
}

# every cell already placed is held while the new diodes are legalized
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

set diodes {}
set index 0
foreach target $targets {
  lassign $target iterm net x y
  set name macro_diode_$index
  incr index
  if {[[block] findInst $name] ne "NULL"} {
    error "macro diodes: $name exists already"
  }
  set diode [odb::dbInst_create [block] $master $name]
  $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  mark_net $net
  lappend diodes [list $diode $iterm]
}

detailed_placement -max_displacement {200 40}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# each diode's distance to its pin, centre to centre
set report [open $::env(DIODE_REPORT) w]
set worst 0.0
set total 0.0
set far 0
foreach entry $diodes {
  lassign $entry diode iterm
  lassign [center [[$diode findITerm A] getBBox]] dx dy
  lassign [center [$iterm getBBox]] px py
  set distance [expr {double(abs($dx - $px) + abs($dy - $py)) / $dbu}]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
  }
  if {$distance > $diode_reach} {
    incr far
  }
  puts $report [format "%s %s %s %.2f" [$diode getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] $distance]
}
close $report
puts [format "macro diodes: %d diodes on %d SRAMs, %d nets marked, mean %.2f um and worst %.2f um from the pin" \
  [llength $diodes] $macros [llength [lsort -unique [lmap t $targets {lindex $t 1}]]] \
  [expr {$total / [llength $diodes]}] $worst]
if {$far > 0} {
  error "macro diodes: $far diodes further than $diode_reach um from their pins"
}

global_connect
write_db $::env(DIODE_OUTPUT)
puts "saved $::env(DIODE_OUTPUT)"
