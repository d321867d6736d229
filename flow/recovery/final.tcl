source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1

read_libraries
# the recovery variant ends its ECO with one more round of sessions (6_2_eco)
read_db $stage_dir/6_2_eco.odb
plain_names

# Verilog keeps nets and instances in one namespace, and the planned trees of release
# 1.3 name a buffer's output net after the buffer, so such a net takes a suffix.
set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[[block] findNet $new] ne "NULL" || [[block] findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "$renamed nets renamed apart from their drivers"

# global_connect passes over kept cells, and release 1.3's spare gates and ties are
# kept from the moment they are placed, so their supply pins are connected here with
# every kept cell released.
set kept {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins on no net"
}

save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/6_final_pg.v

# parasitics of each corner as sign-off extracts them, the typical one also under the
# plain name
write_corner_parasitics $stage_dir/6_final
file copy -force $stage_dir/6_final_typ.spef $stage_dir/6_final.spef

# timing with extracted wires
foreach corner {slow fast} {
  read_corner_parasitics $stage_dir/6_final $corner
}
read_constraints $flow_dir/rpr_fsu_func.sdc
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells without fill, macros included
set cells 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    incr cells
  }
}
puts "final cells $cells"
