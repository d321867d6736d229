# deliberate bad input: island spare_03 without its multiplexer, and one input of a
# spare gate in island spare_05 left open
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set mux [$block findInst spare_03_mux2_1_0]
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy $mux

set nand [$block findInst spare_05_nand2_1_1]
set input [$nand findITerm B]
$nand setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
write_db $::env(BAD_ODB)
