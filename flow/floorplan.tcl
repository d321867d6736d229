source [file join [file dirname [info script]] stage.tcl]
load_stage $::env(ORFS_RESULTS)/1_synth.odb

# kit cells inside the wrappers are kept as written
set wrapped 0
foreach inst [[block] getInsts] {
  if {[string match */u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    incr wrapped
  }
}
puts "kept $wrapped wrapper cells"

# buffers from ABC only
remove_buffers
foreach inst [[block] getInsts] {
  $inst setDoNotTouch 0
}

# area after scan replacement
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbpq_* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed core, on the site and row grid
set site [[$scan_master getLib] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "core size $size is not a whole number of $step um steps"
  }
}
puts [format "cells %.0f um2 with scan (%d flops), macros %.0f um2, core %.2f x %.2f um, starting utilization %.3f" \
  $cell_area $flops $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $die_margin
set core_lly [expr {ceil($die_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $die_margin}]
set die_ury [expr {$core_ury + $core_lly}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan
