# Edits to a kept clock gate fail while it is dont-touch, so the kept cells are
# released for the edits. Cells are noted by object, since the split renames diodes.
proc start_clock_edit {} {
  set kept {}
  foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set before {}
  foreach inst [[block] getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  return [list $kept $before]
}

# The nets that the edit touched and the nets of every new, resized or moved cell are
# marked for the clock stage's reroute.
proc finish_clock_edit {pass kept before touched} {
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  # Unchanged cells stay where they are, so that only new and resized cells move.
  set locked {}
  set moved {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion

  # nets to reroute
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set marked 0
  foreach net [lsort -unique $touched] {
    if {[odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
      odb::dbBoolProperty_create $net eco_reroute 1
      incr marked
    }
  }
  puts "clock eco $pass: $marked nets marked"
}
