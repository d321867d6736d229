set block [ord::get_db_block]
set out $::env(PICTURE_DIR)
set dbu [$block getDbUnitsPerMicron]

# The layout is saved at twice the width and shrunk, because rows are not drawn below
# about two pixels per micron. Text is drawn by ImageMagick on a dark box, since labels
# drawn by the GUI are lost among the straps. A band of the given height in microns is
# added above and below the area for titles. Each label is {x y text colour} and each
# box {xmin ymin xmax ymax colour}, in microns.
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

# Supply nets only, in fixed colours. The GUI reads a colour as #RRGGBB with an
# optional alpha byte at the end.
gui::set_display_controls "*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set colours {
  Metal1 "#6478a0"
  Metal4 "#3cb43c"
  Metal5 "#ff8c00"
  TopMetal1 "#d23cd270"
}
dict for {layer colour} $colours {
  gui::set_display_controls "Layers/$layer" color $colour
}
foreach via {Via1 Via2 Via3 Via4 TopVia1} {
  gui::set_display_controls "Layers/$via" color "#ffffff"
}

# close view window over the group filter's east end
set filter [[$block findInst u_group_filter/u_filter/u_macro] getBBox]
set filter_east [expr {[$filter xMax] / double($dbu)}]
set filter_south [expr {[$filter yMin] / double($dbu)}]
set size 120.0
set x0 [expr {$filter_east - 40}]
set y0 [expr {$filter_south - 30}]
set x1 [expr {$x0 + $size}]
set y1 [expr {$y0 + $size}]

# whole die: rows, macros and straps
foreach layer {Metal5 TopMetal1 TopVia1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Rows/*" color "#344438"

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set labels [list \
  [list [expr {$die_width / 2}] [expr {$die_height + 55}] [format "die, %.1f x %.1f um" $die_width $die_height] white] \
  [list [expr {$die_width * 0.27}] -55 "Metal5 straps, VDD and VSS alternate" "#ff8c00"] \
  [list [expr {$die_width * 0.73}] -55 "TopMetal1 straps, VDD and VSS alternate" "#e070e0"] \
  [list [expr {$x1 + 50}] [expr {$y0 - 15}] "core detail" white]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    gui::highlight_inst [$inst getName] 7
    lappend labels [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [string map {/u_macro ""} [$inst getName]] white]
  }
}
save_annotated [list -20 -20 [expr {$die_width + 20}] [expr {$die_height + 20}]] 70 1300 $labels \
  [list [list $x0 $y0 $x1 $y1 white]] $out/die.png

# close view: rails, SRAM pins, straps and via stacks
# The GUI draws each cut layer below the metal above it, so the upper metals are made
# partly transparent to leave the via stacks visible. Detailed view draws cuts that are
# smaller than a few pixels.
gui::clear_highlights -1
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Detailed view" visible true
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4} {
  gui::set_display_controls "Layers/$layer" visible true
}
foreach {layer colour} {Metal2 "#4a6a4a80" Metal3 "#6a6a3a80" Metal5 "#ff8c00b0"} {
  gui::set_display_controls "Layers/$layer" color $colour
}

set band 14.0
set labels [list \
  [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 0.7 * $band}] \
     [format "core detail, x %.0f..%.0f um, y %.0f..%.0f um" $x0 $x1 $y0 $y1] white] \
  [list [expr {($x0 + $filter_east) / 2}] [expr {($filter_south + $y1) / 2}] u_group_filter/u_filter white]]

# net of each strap and rail in the window
set top {}
set middle {}
set rails {}
set rail_x [expr {$x0 + 6}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set xmin [expr {[$wire xMin] / double($dbu)}]
      set ymin [expr {[$wire yMin] / double($dbu)}]
      set xmax [expr {[$wire xMax] / double($dbu)}]
      set ymax [expr {[$wire yMax] / double($dbu)}]
      if {$xmax < $x0 || $xmin > $x1 || $ymax < $y0 || $ymin > $y1} {
        continue
      }
      switch [[$wire getTechLayer] getName] {
        TopMetal1 {
          dict set top [expr {($xmin + $xmax) / 2}] $net
        }
        Metal5 {
          # skip the Metal5 pads of the rail via stacks
          if {$xmax - $xmin < 10} {
            continue
          }
          set y [expr {($ymin + $ymax) / 2}]
          set east [expr {min($x1, $xmax)}]
          if {![dict exists $middle $y] || [lindex [dict get $middle $y] 1] < $east} {
            dict set middle $y [list $net $east]
          }
        }
        Metal1 {
          if {$xmin <= $rail_x && $xmax >= $rail_x} {
            dict set rails [expr {($ymin + $ymax) / 2}] $net
          }
        }
      }
    }
  }
}
dict for {x net} $top {
  lappend labels [list $x [expr {$y1 + 0.25 * $band}] $net "#e070e0"]
}
dict for {y strap} $middle {
  lassign $strap net east
  lappend labels [list [expr {$east - 6}] $y $net "#ff8c00"]
}
foreach y [lrange [lsort -real [dict keys $rails]] 0 1] {
  lappend labels [list $rail_x $y [dict get $rails $y] "#a0b4dc"]
}

# legend
set position 0.1
foreach {text colour} {"Metal1 rails" "#a0b4dc" "Metal4 SRAM pins" "#3cb43c" "Metal5 straps" "#ff8c00" \
    "TopMetal1 straps" "#e070e0" "via cuts" white} {
  lappend labels [list [expr {$x0 + $position * $size}] [expr {$y0 - 0.5 * $band}] $text $colour]
  set position [expr {$position + 0.2}]
}
save_annotated [list $x0 $y0 $x1 $y1] $band 1300 $labels {} $out/detail.png
