set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Text is drawn by ImageMagick on a dark box, since labels drawn by the GUI are lost
# among the wires. The layout is saved at twice the width and shrunk, because rows are
# not drawn below about two pixels per micron.
proc save_annotated {area band width labels boxes file} {
  lassign $area x0 y0 x1 y1
  save_image -area $area -width [expr {2 * $width}] $file.raw.png
  set scale [expr {$width / ($x1 - $x0)}]
  set band_height [expr {round($band * $scale)}]
  set arguments {}
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax colour
    set corners [list [expr {round(($xmin - $x0) * $scale)}] [expr {round(($y1 - $ymax) * $scale) + $band_height}] \
      [expr {round(($xmax - $x0) * $scale)}] [expr {round(($y1 - $ymin) * $scale) + $band_height}]]
    lappend arguments -fill none -stroke $colour -strokewidth 2 -draw [format "rectangle %d,%d %d,%d" {*}$corners]
  }
  lappend arguments -stroke none -undercolor "#000000c0" -font DejaVu-Sans -pointsize 18 -gravity center
  foreach label $labels {
    lassign $label x y text colour
    set column [expr {round(($x - ($x0 + $x1) / 2.0) * $scale)}]
    set line [expr {round((($y0 + $y1) / 2.0 - $y) * $scale)}]
    lappend arguments -fill $colour -annotate [format "%+d%+d" $column $line] $text
  }
  exec convert $file.raw.png -resize 50% -background black -gravity north -splice 0x$band_height \
    -gravity south -splice 0x$band_height {*}$arguments $file
  file delete $file.raw.png
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# every macro named, the group filter outlined
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set labels [list [list [expr {$die_width / 2}] [expr {$die_height + 55}] \
  [format "rpr_fsu release 3.0, die %.1f x %.1f um" $die_width $die_height] white]]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {/u_macro ""} [$inst getName]]
  set size [string map {RM_IHPSG13_ "" _c2_bm_bist ""} [$master getName]]
  if {[string match *group_filter* $name]} {
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] yellow]
    lappend labels [list $x [expr {$y + 15}] "$name" yellow] [list $x [expr {$y - 15}] "group filter, $size" yellow]
  } else {
    lappend labels [list $x [expr {$y + 12}] $name white] [list $x [expr {$y - 12}] $size white]
  }
}
save_annotated [list -20 -20 [expr {$die_width + 20}] [expr {$die_height + 20}]] 70 1000 $labels $boxes \
  $::env(PICTURE_PNG)
exit
