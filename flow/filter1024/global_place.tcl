# Placement is timing driven, at the grade's clocks, with the skew between clocks that
# the trial allows as uncertainty between them, and with the variant's masters. The
# placement stage is release 1.2's script, which the earlier releases share and which
# loads the flow's settings, libraries and constraints, so the options are added where
# the commands are called.
source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::variant_sdc $flow_dir/rpr_fsu_func.sdc
set ::variant_masters $library_masters

rename read_sdc flow_read_sdc
proc read_sdc {args} {
  set args [lreplace $args end end $::variant_sdc]
  flow_read_sdc {*}$args
}

rename global_placement flow_global_placement
proc global_placement {args} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  foreach macro $::variant_masters {
    if {[get_lib_cells -quiet */$macro] eq ""} {
      read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
      read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
    }
  }
  add_cross_uncertainty
  flow_global_placement {*}$args -timing_driven
}

source [file join [file dirname [file normalize [info script]]] .. grade150 global_place.tcl]
