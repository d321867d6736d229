source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_4_scan.odb

# Metal5 straps across the core
# pdngen drops a Metal1-to-TopMetal1 via stack whose Metal5 pad comes within about
# 0.8 um of a Metal5 strap, and the rail left without a via is a channel that it cannot
# repair (PDN-0179). The straps are therefore narrow and centred between two rails,
# which keeps every pad 1.08 um clear (runs/metal5_grid_core.rst).
set strap_core_width 1.0
set strap_core_rows 10
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set strap_core_pitch [expr {$strap_core_rows * $row_height}]
set strap_core_offset [expr {1.5 * $row_height - $strap_core_width / 2}]

# supplies, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal5 east-west straps and TopMetal1 north-south straps, which are the
# block's pins. TopMetal2 is left to the chip, so there is no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_core_width -pitch $strap_core_pitch \
  -offset $strap_core_offset -spacing [expr {$strap_core_pitch / 2 - $strap_core_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset $strap_top_offset -spacing [expr {$strap_top_pitch / 2 - $strap_top_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins on Metal4 to the core straps above them
set sram_masters {}
foreach inst [macro_instances] {
  lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo 0 -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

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
