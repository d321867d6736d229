# a hand-off SDC in a plain sta session: the kit's libraries of one corner, the final
# netlist and the SDC, with no file of the sign-off install
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $files $corner] cell_lib macro_suffix
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach macro $::env(VIEW_MASTERS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design rpr_fsu

set input [open $sdc]
set text [read $input]
close $input
foreach pattern {/opt/signoff {source\s+\S*sdc\.tcl} at_mean_arrival mean_clock_arrival} {
  if {[regexp -- $pattern $text found]} {
    puts "FAIL $sdc holds $found"
    exit 1
  }
}
read_sdc $sdc
puts "view sdc check: [file tail $sdc] read, [llength [all_clocks]] clocks"
