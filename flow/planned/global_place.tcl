source [file join [file dirname [file normalize [info script]]] .. recovery global_place.tcl]
source [file join [file dirname [file normalize [info script]]] stage.tcl]

# spare islands
# Spare cells for later metal-only changes stand in islands at both ends of every channel
# and over both strips. Each island has ties of its own, and its scan flop is clocked by
# the domain whose flops are most common around it, so that the stitch stage chains it.
set spare_masters {}
foreach {name count} $spare_cells {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend spare_masters $name
  }
}

# Gate inputs are tied low. A flop takes a low data input and a high reset, and its
# scan input is left to the stitch stage, as on every other flop.
set tied {low 0 high 0}
foreach name $spare_masters {
  if {$name eq $scan_flop} {
    dict incr tied low
    dict incr tied high
    continue
  }
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      dict incr tied low
    }
  }
}
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set island_masters $spare_masters
dict for {level pins} $tied {
  for {set tie 0} {$tie < ($pins + $tie_fanout - 1) / $tie_fanout} {incr tie} {
    lappend island_masters [dict get $tie_masters $level]
  }
}

# Cells fill two rows, widest first into the shorter row, one site apart.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set island_rows {0 0}
set layout {}
set widths {}
foreach name $island_masters {
  lappend widths [list $name [expr {[[[ord::get_db] findMaster $name] getWidth] + $site_width}]]
}
foreach entry [lsort -integer -decreasing -index 1 $widths] {
  lassign $entry name width
  set line [expr {[lindex $island_rows 0] <= [lindex $island_rows 1] ? 0 : 1}]
  lappend layout [list $name $line [lindex $island_rows $line]]
  lset island_rows $line [expr {[lindex $island_rows $line] + $width}]
}
set island_width [tcl::mathfunc::max {*}$island_rows]

# the column and its channels
set core [[block] getCoreArea]
set column_west [$core xMax]
set column_east [$core xMin]
foreach inst [macro_instances] {
  set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
}

# A channel lies under every macro in R0, whose pins face down into it, and ends at the
# east side of the narrower of that macro and the mirrored macro across the channel.
set channel_islands {}
foreach inst [macro_instances] {
  if {[$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] - [dbu $channel_height]}]
  set east [$box xMax]
  foreach other [macro_instances] {
    if {[$other getOrient] eq "MX" && abs([[$other getBBox] yMax] - $bottom) < [dbu 1.0]} {
      set east [expr {min($east, [[$other getBBox] xMax])}]
    }
  }
  set middle [expr {($bottom + [$box yMin]) / 2}]
  lappend channel_islands [list $column_west $middle] [list [expr {$east - $island_width}] $middle]
}
set channel_islands [lsort -integer -index 1 $channel_islands]

# The other islands are shared by the strips and staggered across each strip's width.
set strip_count [expr {$spare_islands - [llength $channel_islands]}]
set west_count [expr {($strip_count + 1) / 2}]
set strips [list west [$core xMin] [expr {$column_west - [dbu $macro_halo]}] $west_count \
  east [expr {$column_east + [dbu $macro_halo]}] [$core xMax] [expr {$strip_count - $west_count}]]
set strip_islands {}
foreach {strip west east count} $strips {
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$index % 2 ? 0.75 : 0.25}]
    set x [expr {round($west + $share * ($east - $west) - $island_width / 2)}]
    set y [expr {round([$core yMin] + ($index + 0.5) * ([$core yMax] - [$core yMin]) / $count)}]
    dict lappend strip_islands $strip [list $x $y]
  }
}
set islands [concat [dict get $strip_islands west] $channel_islands [dict get $strip_islands east]]

# flop domains, walked down from each domain clock gate
set domain_nets {}
foreach inst [[block] getInsts] {
  foreach domain {core ringlet cfg} {
    if {[string match *u_clock_reset/u_${domain}_gate/u_cell [$inst getName]]} {
      dict set domain_nets $domain [[$inst findITerm GCLK] getNet]
    }
  }
}
set flops {}
dict for {domain net} $domain_nets {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {$master eq $scan_flop} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $domain $x $y]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
}

# islands
set neighbours 50
set number 0
foreach island $islands {
  lassign $island x y
  set centre_x [expr {$x + $island_width / 2}]
  set name [format spare_%02d $number]

  # the domain of most flops among the nearest
  set nearest {}
  foreach flop $flops {
    lassign $flop inst domain flop_x flop_y
    lappend nearest [list $inst $domain [expr {abs($flop_x - $centre_x) + abs($flop_y - $y)}]]
  }
  set nearest [lrange [lsort -integer -index 2 $nearest] 0 [expr {$neighbours - 1}]]
  set votes {core 0 ringlet 0 cfg 0}
  foreach flop $nearest {
    dict incr votes [lindex $flop 1]
  }
  set domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  foreach flop $nearest {
    if {[lindex $flop 1] eq $domain} {
      set scan_enable [[[lindex $flop 0] findITerm SCE] getNet]
      break
    }
  }

  # two rows that cover the island, nearest its centre
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $island_width <= [$box xMax]} {
      lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin]]
    }
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 1]
  if {[llength $rows] < 2} {
    error "no two rows for $name at ([microns $x], [microns $y]) um"
  }
  set rows [lsort -integer -index 2 $rows]

  # cells and ties
  set made {}
  set copies {}
  foreach entry $layout {
    lassign $entry master line offset
    set row [lindex $rows $line 0]
    set origin [[$row getBBox] xMin]
    set inst_x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width + $offset}]
    set cell [string map {sg13g2_ ""} $master]
    dict incr copies $cell
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${name}_${cell}_[expr {[dict get $copies $cell] - 1}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $inst_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend made $inst
  }
  set tie_nets {low {} high {}}
  foreach inst $made {
    set master [[$inst getMaster] getName]
    foreach {level tie_master} $tie_masters {
      if {$master eq $tie_master} {
        set net [odb::dbNet_create [block] ${name}_${level}_[llength [dict get $tie_nets $level]]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        dict lappend tie_nets $level $net
      }
    }
  }
  set next {low 0 high 0}
  foreach inst $made {
    set master [[$inst getMaster] getName]
    if {$master in [dict values $tie_masters]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set level low
      if {$master eq $scan_flop && $pin eq "CLK"} {
        $iterm connect [dict get $domain_nets $domain]
        continue
      }
      if {$master eq $scan_flop && $pin eq "SCE"} {
        $iterm connect $scan_enable
        continue
      }
      if {$master eq $scan_flop && $pin eq "SCD"} {
        continue
      }
      if {$master eq $scan_flop && $pin eq "RESET_B"} {
        set level high
      }
      set nets [dict get $tie_nets $level]
      $iterm connect [lindex $nets [expr {[dict get $next $level] % [llength $nets]}]]
      dict incr next $level
    }
  }

  # Repair must leave the gates, the ties and their nets alone. A flop is never kept,
  # because the tree builder rewires its clock pin.
  foreach inst $made {
    if {[[$inst getMaster] getName] ne $scan_flop} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level nets} $tie_nets {
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
  puts [format "spare island %s at (%.1f, %.1f) um, %s: %s among the nearest %d flops" $name \
    [microns $centre_x] [microns $y] $domain $votes $neighbours]
  incr number
}

# The islands are fixed before the legalizer, which moves the placed cells off them.
detailed_placement
check_placement -verbose

save_stage 3_1_place
