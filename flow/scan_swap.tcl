source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_3_pins.odb

set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[[block] findBTerm scan_en] getNet]

# Each flop is replaced by its scan twin under the same name. The other pins keep
# their nets by name, and the scan input stays open until the chains are stitched
# after placement.
set swapped 0
set other_sequential {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match */u_cell [$inst getName]]} {
    continue
  }
  if {[$master getName] eq "sg13g2_dfrbpq_1"} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential]} {
    lappend other_sequential "[$inst getName] ([$master getName])"
  }
}
if {[llength $other_sequential] > 0} {
  error "flops without a scan twin: [join $other_sequential ", "]"
}
puts "$swapped flops replaced by $scan_flop"

save_stage 2_4_scan
