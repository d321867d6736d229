# Release 2.1's final stage is release 2.0's (final_copy.tcl, a link sourced from this
# folder so that it sets up the stage from here), with one step when it reads the last
# ECO stage's database: every spare cell must stand where placement put it
# (3_3_repair.odb), and one that a later stage left with the status PLACED gets its
# placed status back. In run signoff_twentyfifth the global route's antenna repair
# (5_1_grt, release 2.0's script) left spare_21_sdfrbpq_1_0 PLACED at its placed
# location, and the spare cell check stopped on it. A spare that moved, or that the
# placement database lacks, stops the stage.
proc restore_spare_status {} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::stage_dir/3_3_repair.odb
  set placed [[$reference getChip] getBlock]
  set restored {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    incr checked
    set origin [$placed findInst $name]
    if {$origin eq "NULL"} {
      error "spare status: $name is not in the placement database"
    }
    if {[$inst getLocation] ne [$origin getLocation]} {
      error "spare status: $name stands at [$inst getLocation], placed at [$origin getLocation]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      if {[$origin getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        error "spare status: $name was [$origin getPlacementStatus] at placement"
      }
      $inst setPlacementStatus [$origin getPlacementStatus]
      lappend restored $name
    }
  }
  odb::dbDatabase_destroy $reference
  if {$checked == 0} {
    error "spare status: no spare cell in the design"
  }
  puts "spare status: $checked spare cells at their placed locations, [llength $restored] given their placed status back: $restored"
}

#
# The stage reads the diode stage's database (6_3_diodes.odb, flow/mend150/macro_diodes.tcl)
# where release 2.0's script reads the last ECO stage's.
rename read_db mend_read_db
proc read_db {args} {
  if {[file tail [lindex $args end]] eq "6_2_eco.odb"} {
    set args [lreplace $args end end [file join [file dirname [lindex $args end]] 6_3_diodes.odb]]
    uplevel 1 [list mend_read_db {*}$args]
    restore_spare_status
  } else {
    uplevel 1 [list mend_read_db {*}$args]
  }
}
source [file join [file dirname [info script]] final_copy.tcl]
