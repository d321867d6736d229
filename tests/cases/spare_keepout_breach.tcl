# deliberate bad input: a Metal2 wire of a net outside island spare_05 across input A
# of the spare gate spare_05_nand2_1_0
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set pin [[$block findInst spare_05_nand2_1_0] findITerm A]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set net [odb::dbNet_create $block keepout_breach]
set encoder [odb::new_dbWireEncoder]
odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
odb::dbWireEncoder_newPath $encoder [[ord::get_db_tech] findLayer Metal2] ROUTED
odb::dbWireEncoder_addPoint $encoder $x [expr {$y - 2000}]
odb::dbWireEncoder_addPoint $encoder $x [expr {$y + 2000}]
odb::dbWireEncoder_end $encoder
write_db $::env(BAD_ODB)
