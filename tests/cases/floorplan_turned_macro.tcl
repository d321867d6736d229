# deliberate bad input: the group filter turned upside down and its chain cut
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *group_filter* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
[$block findBTerm {scan_out[7]}] disconnect
write_db $::env(BAD_ODB)
