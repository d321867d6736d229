# deliberate bad input: one clock leaf with a ninth sink
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] || [regexp {^clock_leaf_\d+_out$} [$net getName]]} {
    set leaf $net
    break
  }
}
if {![info exists leaf]} {
  error "no clock leaf net in $::env(GOOD_ODB)"
}
set sinks 0
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    incr sinks
  }
}
set master [[ord::get_db] findMaster sg13g2_buf_8]
for {set extra $sinks} {$extra < 9} {incr extra} {
  set inst [odb::dbInst_create $block $master clock_fanout_case_$extra]
  [$inst findITerm A] connect $leaf
}
write_db $::env(BAD_ODB)
