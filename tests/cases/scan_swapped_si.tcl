# deliberate bad input: the scan inputs of the clk_cfg synchronizer's two stages swapped
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set first [$block findInst {u_clock_reset/u_cfg_reset/stage_1$_DFF_PN0_}]
set second [$block findInst {u_clock_reset/u_cfg_reset/stage_2$_DFF_PN0_}]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
write_verilog $::env(SCAN_NETLIST)
