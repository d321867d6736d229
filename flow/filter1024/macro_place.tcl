source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_1_floorplan.odb

set bands $macro_bands

proc find_macro {pattern master} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern of $master matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# column geometry
set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set column_width 0.0
set stack_height 0.0
set channels 0
foreach band $bands {
  foreach entry $band {
    set inst [find_macro {*}[lrange $entry 0 1]]
    set width [microns [[$inst getMaster] getWidth]]
    set column_width [expr {max($column_width, $width)}]
    set stack_height [expr {$stack_height + [microns [[$inst getMaster] getHeight]]}]
  }
  incr channels
}

# Channels face the macros' pins. The outer station tables are flush with the north
# and south core edges, and what height is left is shared by the gaps between bands,
# which carry east-west routes only. A row of logic in a gap or a margin of the column
# would connect across a macro, and no vertical route crosses one.
set spare [expr {$core_ury - $core_lly - $stack_height - $channels * $channel_height}]
set gap [expr {($spare - [llength $bands] * 0.42) / ([llength $bands] - 1)}]
if {$gap < 2 * $macro_halo} {
  error [format "core is %.1f um too short for the macro column" [expr {(2 * $macro_halo - $gap) * ([llength $bands] - 1)}]]
}
set column_west [expr {$core_llx + $column_west_share * ($core_urx - $core_llx - $column_width)}]
# The west side lies on a boundary of the global router's 7.2 um cells, because the
# router closes a whole cell that a macro overlaps by a fraction of a track.
set column_west [expr {round($column_west / 7.2) * 7.2}]
set column_east [expr {$column_west + $column_width}]
puts [format "column x %.2f to %.2f, gaps %.1f um, channels %.1f um" \
  $column_west $column_east $gap $channel_height]

# top down, macro origins on the placement grid
set y $core_ury
set placed {}
set channel_boxes {}
set gap_boxes {}
foreach band $bands {
  set index 0
  foreach entry $band {
    lassign $entry pattern master orientation
    set inst [find_macro $pattern $master]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$y - $height}]
    set x $column_west
    set y_grid [expr {floor($y / 0.42) * 0.42}]
    set y $y_grid
    place_macro -macro_name [$inst getName] -location [list $x $y_grid] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {$index == 0} {
      lappend channel_boxes [list $column_west [expr {$y - $channel_height}] $column_east $y]
      set y [expr {$y - $channel_height}]
    }
    incr index
  }
  if {[llength $gap_boxes] < [llength $bands] - 1} {
    lappend gap_boxes [list $column_west [expr {$y - $gap}] $column_east $y]
  }
  set y [expr {$y - $gap}]
}

if {[llength $placed] != [llength [macro_instances]]} {
  error "[llength [macro_instances]] macros in the design, [llength $placed] placed"
}

# Keep-outs around every macro. Rows are cut for the legalizer, and the global placer
# needs a blockage as well, because it places cells across cut rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $placed {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Soft blockages keep the global placer out of the channels and gaps, so that all
# logic lies in the strips and no net has to cross a macro from north to south.
# Repair and tree buffers may still be legalized into them near the macro pins.
foreach box [concat $channel_boxes $gap_boxes] {
  lassign $box llx lly urx ury
  set blockage [odb::dbBlockage_create [block] [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
  $blockage setSoft
}

source $flow_dir/macro_check.tcl
save_stage 2_2_macros
