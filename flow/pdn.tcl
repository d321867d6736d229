source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_4_scan.odb

# supplies, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 north-south straps, which are the block's pins. TopMetal2
# is left to the chip, so there is no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset $strap_top_offset -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 east-west straps over the SRAMs cross their Metal4 supply pins. They stay
# over the macros because, with Metal5 straps across the rows, pdngen takes the rails
# near every strap of the other net for unconnected channels and cannot repair them
# (PDN-0179), or searches for a repair for over half an hour.
set sram_masters {}
foreach inst [macro_instances] {
  lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -offset [expr {$strap_metal5_pitch / 4}] -spacing [expr {$strap_metal5_pitch / 2 - $strap_metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt
}
set loose {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $loose] > 0} {
  error "macro supply pins without a supply net: [join $loose ", "]"
}

save_stage 2_5_pdn
