# Procedures of the grade's spare gate keep-out: no net that connects to no cell of a
# spare island may have Metal2 within spare_keepout (um) of the pin box of one of the
# island's gates (the spare cells but the scan flop). The island's own nets (ties, and
# the spare flop's chain, clock, reset and scan enable) may. The measure is the one of
# the spare cell check's --keepout option (scripts/spare_cells.py): a Metal2 rectangle
# (wire, patch, or a via's Metal2) that overlaps the pin box grown by the keep-out.
# Sourced by flow/grade150/keepout_select.tcl and flow/grade150/keepout_splice.tcl.

set keepout_path_items [odb::dbWirePathItr]
set keepout_path [odb::dbWirePath]
set keepout_path_shape [odb::dbWirePathShape]

# Metal2 rectangles of a via at its place
proc via_metal2 {via x y} {
  set name [$via getName]
  if {![info exists ::via_metal2($name)]} {
    set ::via_metal2($name) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::keepout_metal2} {
        lappend ::via_metal2($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes {}
  foreach box $::via_metal2($name) {
    lassign $box x1 y1 x2 y2
    lappend shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# Metal2 rectangles of a regular net: wires, vias and patches
proc metal2_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  $::keepout_path_items begin $wire
  while {[$::keepout_path_items getNextPath $::keepout_path]} {
    while {[$::keepout_path_items getNextShape $::keepout_path_shape]} {
      set shape [$::keepout_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_metal2 $via {*}[$shape getViaXY]]
      } elseif {[$shape getTechLayer] eq $::keepout_metal2} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Every signal pin of every spare gate of the loaded design, {island gate pin x1 y1 x2 y2} in
# ::keepout_pins, and the grid squares that their keep-outs touch.
proc keepout_pins {} {
  set ::keepout_metal2 [[ord::get_db_tech] findLayer Metal2]
  # pins are found through a grid of 10 um squares
  set ::keepout_grid_step [dbu 10.0]
  set ::keepout_pins {}
  array unset ::keepout_grid
  set gates {}
  foreach {master count} $::spare_cells {
    if {$master ne $::scan_flop} {
      lappend gates $master
    }
  }
  set reach [dbu $::spare_keepout]
  foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number] || [[$inst getMaster] getName] ni $gates} {
      continue
    }
    set island [scan $number %d]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set index [llength $::keepout_pins]
      lappend ::keepout_pins [list $island [$inst getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set x [expr {([$box xMin] - $reach) / $::keepout_grid_step}]} \
          {$x <= ([$box xMax] + $reach) / $::keepout_grid_step} {incr x} {
        for {set y [expr {([$box yMin] - $reach) / $::keepout_grid_step}]} \
            {$y <= ([$box yMax] + $reach) / $::keepout_grid_step} {incr y} {
          lappend ::keepout_grid($x,$y) $index
        }
      }
    }
  }
  if {[llength $::keepout_pins] == 0} {
    error "spare keep-out: no spare gate pin found"
  }
}

# indexes of the pins whose keep-out a rectangle overlaps
proc pins_near {shape} {
  lassign $shape x1 y1 x2 y2
  set reach [dbu $::spare_keepout]
  set found {}
  for {set x [expr {($x1 - $reach) / $::keepout_grid_step}]} {$x <= ($x2 + $reach) / $::keepout_grid_step} {incr x} {
    for {set y [expr {($y1 - $reach) / $::keepout_grid_step}]} {$y <= ($y2 + $reach) / $::keepout_grid_step} {incr y} {
      if {![info exists ::keepout_grid($x,$y)]} {
        continue
      }
      foreach index $::keepout_grid($x,$y) {
        lassign [lindex $::keepout_pins $index] island gate pin left bottom right top
        if {$x2 > $left - $reach && $x1 < $right + $reach && $y2 > $bottom - $reach && $y1 < $top + $reach} {
          lappend found $index
        }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# the islands whose cells a net connects to
proc net_islands {net} {
  set islands {}
  foreach iterm [$net getITerms] {
    if {[regexp {^spare_(\d+)_} [[$iterm getInst] getName] -> number]} {
      lappend islands [scan $number %d]
    }
  }
  return [lsort -unique -integer $islands]
}

# {net gate/pin distance_um} for each regular net outside an island with Metal2 in the
# pin's keep-out. The distance is the larger of the gaps in x and y.
proc keepout_violations {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set closest [dict create]
    set islands {}
    set looked 0
    foreach shape [metal2_shapes $net] {
      foreach index [pins_near $shape] {
        lassign [lindex $::keepout_pins $index] island gate pin left bottom right top
        if {!$looked} {
          set islands [net_islands $net]
          set looked 1
        }
        if {$island in $islands} {
          continue
        }
        lassign $shape x1 y1 x2 y2
        set gap [expr {max(0, $left - $x2, $x1 - $right, $bottom - $y2, $y1 - $top)}]
        if {![dict exists $closest $gate/$pin] || $gap < [dict get $closest $gate/$pin]} {
          dict set closest $gate/$pin $gap
        }
      }
    }
    dict for {pin gap} $closest {
      lappend found [list [$net getName] $pin [microns $gap]]
    }
  }
  return $found
}

# The router's own rule check over the die on the loaded design, its markers as text,
# each with its type, sources and box. The check reads the design once a session and
# does not see later edits, so each check needs a session of its own. The grade's
# routed databases hold some markers already (run signoff_eighteenth's 34, on the
# trunks of double width and one min width marker), which sign-off's rule decks pass.
proc rule_markers {report} {
  if {![file exists $report]} {
    error "spare keep-out: no rule check report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -inline -line {^violation type:.*\n\s*srcs:.*\n\s*bbox = .*$} $text]
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
    error "spare keep-out: $report holds a violation that is not understood"
  }
  return $markers
}
proc rule_check {report} {
  if {[info exists ::keepout_rule_checked]} {
    error "spare keep-out: a second rule check in one session"
  }
  set ::keepout_rule_checked 1
  set die [[block] getDieArea]
  file delete $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
  return [rule_markers $report]
}
