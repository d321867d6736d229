# deliberate bad input: the configuration values leave clk_cfg without their hold, so a
# clk_cfg clear reaches clk_ringlet and clk_core
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set loose [odb::dbNet_create $block case_loose_hold]
set cut [expr {[info exists ::env(CUT_HOLD)] ? $::env(CUT_HOLD) : "u_values_hold"}]
foreach inst [$block getInsts] {
  if {![string match $cut/* [$inst getName]] || [string match $cut/running* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $loose
        break
      }
    }
  }
}
write_db $::env(BAD_ODB)
