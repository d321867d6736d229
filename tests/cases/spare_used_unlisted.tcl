# deliberate bad input: one input of a spare gate in island spare_07 moved from its tie
# to a flop output of the configuration handler, with the dont_touch marks put back
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set logic NULL
foreach inst [$block getInsts] {
  if {[string match "u_cfg_handler/*" [$inst getName]] && [string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]} {
    set logic [[$inst findITerm Q] getNet]
    if {$logic ne "NULL"} {
      break
    }
  }
}
if {$logic eq "NULL"} {
  error "no flop output in u_cfg_handler"
}

set gate [$block findInst spare_07_nor2_1_0]
set input [$gate findITerm A]
set tie [$input getNet]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $logic
$tie setDoNotTouch 1
$gate setDoNotTouch 1
puts "spare_07_nor2_1_0/A on [$logic getName]"
write_db $::env(BAD_ODB)
