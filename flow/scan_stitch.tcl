source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/3_1_place.odb

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a flop's domain is the domain clock gate that its clock comes from, through clock
# gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    set name [$source getName]
    foreach domain {core ringlet cfg} {
      if {[string match *u_clock_reset/u_${domain}_gate/u_cell $name]} {
        return $domain
      }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "clock of [$inst getName] comes from $name ($master)"
    }
  }
  error "clock of [$inst getName] is not traced"
}

# scan flops by domain
set domains [dict create core {} ringlet {} cfg {}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}

# chains for each domain in proportion to its flops, at least one each
set counts {}
set assigned 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(floor($scan_chains * [llength $flops] / double($total))))}]
  dict set counts $domain $share
  incr assigned $share
}
while {$assigned < $scan_chains} {
  set largest ""
  dict for {domain flops} $domains {
    set load [expr {[llength $flops] / double([dict get $counts $domain])}]
    if {$largest eq "" || $load > $largest_load} {
      set largest $domain
      set largest_load $load
    }
  }
  dict incr counts $largest
  incr assigned
}

# Flops are cut into horizontal bands, one chain each, and each band is walked in
# rows of 40 um, alternately east and west. A synchronizer's second stage follows its
# first, so no chain ends on a first stage.
proc band_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set row_height [dbu 40.0]
  set ordered {}
  set rows [dict create]
  foreach item $keyed {
    dict lappend rows [expr {[lindex $item 2] / $row_height}] $item
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set items [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

proc keep_synchronizers_together {flops} {
  set second_stages {}
  foreach inst $flops {
    if {[string match *stage_2* [$inst getName]]} {
      dict set second_stages [string map {stage_2 stage_1} [$inst getName]] $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    if {[string match *stage_2* [$inst getName]]} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend ordered [dict get $second_stages [$inst getName]]
    }
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set chain 0
set report [open $stage_dir/scan_chains.txt w]
dict for {domain flops} $domains {
  set count [dict get $counts $domain]
  set ordered [band_order $flops]
  set per_chain [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set members [keep_synchronizers_together $members]

    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }

    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net

    puts $report "$chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
  }
}
close $report
puts "stitched $total flops into $chain chains: $counts"

save_stage 3_2_scan_chains
