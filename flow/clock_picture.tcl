read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out $::env(PICTURE_DIR)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc bounds {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $::dbu}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $::dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $::dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $::dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc loads {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  return $cells
}

# trunk repeaters of each domain
set clocks {core clk_core ringlet clk_ringlet cfg clk_cfg}
set colours {core "#ff5a5a" ringlet "#40b4ff" cfg "#5adc5a"}
set trunks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_([a-z]+)_[a-z]+_[a-z]+_trunk$} [$inst getName] -> domain]} {
    dict lappend trunks $domain $inst
  }
}
set missing {}
dict for {domain clock} $clocks {
  if {![dict exists $trunks $domain]} {
    lappend missing $clock
  }
}
if {[llength $missing] > 0} {
  error "no planned clock tree for [join $missing {, }] in $::env(PICTURE_ODB):\
    no clock_<domain>_<side>_trunk cell"
}

# flight lines
# Level 0 is the trunk from the drive buffer through the repeater and any pass buffers
# to the quadrant root, and each node level below the root adds one. A node without
# tree loads is a tap, and its clock gate loads are the gate copies.
set edges {}
set markers {}
set taps [dict create]
set heads {}

proc walk {domain prefix inst level} {
  lassign [centre $inst] x y
  set children 0
  foreach load [loads $inst] {
    if {![regexp "^${prefix}_(align\[0-9\]+|n\[0-9\]*)\$" [$load getName] -> kind]} {
      continue
    }
    switch -glob $kind {
      n {set next 1}
      align* {set next 0}
      default {set next [expr {$level + 1}]}
    }
    lappend ::edges [list $domain $level $x $y {*}[centre $load]]
    if {$kind eq "n"} {
      lappend ::markers [list $domain {*}[centre $load]]
    }
    walk $domain $prefix $load $next
    incr children
  }
  if {$children == 0} {
    if {$level == 0} {
      error "[$inst getName] reaches no quadrant root"
    }
    dict lappend ::taps $domain [list $x $y]
    foreach load [loads $inst] {
      if {[[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend ::heads [$load getName] [centre $load]
      }
    }
  }
}

set unit {}
set quadrants [dict create]
dict for {domain cells} $trunks {
  foreach trunk $cells {
    regexp {^(.*)_trunk$} [$trunk getName] -> prefix
    set drive [driver [[$trunk findITerm A] getNet]]
    set gate [driver [[$drive findITerm A] getNet]]
    lappend unit $drive $gate [driver [[$gate findITerm CLK] getNet]]
    lappend edges [list $domain 0 {*}[centre $drive] {*}[centre $trunk]]
    lappend markers [list $domain {*}[centre $trunk]]
    walk $domain $prefix $trunk 0
    dict incr quadrants $domain
  }
}

# canvas
# The die fills the width, with bands above and below it for the title and legend.
set width 1400
set margin 16
set top_band 64
set bottom_band 112
set die_box [$block getDieArea]
set die_x0 [expr {[$die_box xMin] / $dbu}]
set die_y1 [expr {[$die_box yMax] / $dbu}]
set die_width [expr {[$die_box dx] / $dbu}]
set die_height [expr {[$die_box dy] / $dbu}]
set scale [expr {($width - 2 * $margin) / $die_width}]
set height [expr {round($top_band + $die_height * $scale + $bottom_band)}]

proc px {x} {
  return [format %.1f [expr {$::margin + ($x - $::die_x0) * $::scale}]]
}

proc py {y} {
  return [format %.1f [expr {$::top_band + ($::die_y1 - $y) * $::scale}]]
}

proc frame {corners pad style} {
  lassign $corners x0 y0 x1 y1
  return "$style rectangle [expr {[px $x0] - $pad}],[expr {[py $y1] - $pad}]\
    [expr {[px $x1] + $pad}],[expr {[py $y0] + $pad}]"
}

proc caption {x y size colour anchor string} {
  return "push graphic-context font 'DejaVu-Sans' font-size $size fill '$colour' stroke none\
    text-anchor $anchor text $x,$y '$string' pop graphic-context"
}

set draw [list "viewbox 0 0 $width $height" "fill '#0c0f14' rectangle 0,0 $width,$height"]
foreach {box colour} [list $die_box "#707888" [$block getCoreArea] "#3a4250"] {
  lappend draw [frame [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}] \
    0 "fill none stroke '$colour' stroke-width 1"]
}

# macros
# Names stand in the upper part of a macro, clear of the trunks along the unit's row,
# and are drawn last.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set corners [bounds [list $inst]]
    lassign $corners x0 y0 x1 y1
    lappend draw [frame $corners 0 "fill '#262d3a' stroke '#8290a4' stroke-width 1.5"]
    lappend names [caption [px [expr {($x0 + $x1) / 2}]] [py [expr {$y1 - 0.3 * ($y1 - $y0) - 6 / $scale}]] 17 \
      "#e8ecf0" middle [string map {/u_macro ""} [$inst getName]]]
  }
}

# spare islands
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
set spare_colour "#d68cff"
dict for {island cells} $islands {
  set corners [bounds $cells]
  lassign $corners x0 y0 x1 y1
  lappend draw [frame $corners 2 "fill none stroke '$spare_colour' stroke-width 1.5"]
  lappend draw [caption [px [expr {($x0 + $x1) / 2}]] [expr {[py $y0] + 15}] 12 $spare_colour middle $island]
}

# trees, upper levels on top
# The trunks of the three domains share the unit's row, so each domain's trunk is
# drawn narrower than the one before it and all stay visible where they overlap.
set trunk_widths {core 8 ringlet 5 cfg 2}
foreach level {3 2 1 0} {
  dict for {domain colour} $colours {
    set line_width [expr {$level == 0 ? [dict get $trunk_widths $domain] : 1.0 + 0.5 * (3 - $level)}]
    foreach edge $edges {
      lassign $edge edge_domain edge_level x0 y0 x1 y1
      if {$edge_domain eq $domain && min($edge_level, 3) == $level} {
        lappend draw "stroke '$colour' stroke-width $line_width line [px $x0],[py $y0] [px $x1],[py $y1]"
      }
    }
  }
}

# clock gate heads
set gate_colour "#ffd21e"
set copies 0
foreach {name location} $heads {
  lassign $location x y
  if {[string match clock_gate_copy_* $name]} {
    incr copies
  }
  lappend draw "fill '$gate_colour' stroke none circle [px $x],[py $y] [expr {[px $x] + 2.5}],[py $y]"
}

# taps, trunk repeaters and roots
dict for {domain points} $taps {
  set colour [dict get $colours $domain]
  foreach point $points {
    lassign $point x y
    lappend draw "fill '$colour' stroke '#000000' stroke-width 1 circle [px $x],[py $y] [expr {[px $x] + 4.5}],[py $y]"
  }
}
foreach marker $markers {
  lassign $marker domain x y
  lappend draw "fill '[dict get $colours $domain]' stroke '#ffffff' stroke-width 1 rectangle\
    [expr {[px $x] - 5}],[expr {[py $y] - 5}] [expr {[px $x] + 5}],[expr {[py $y] + 5}]"
}
set draw [concat $draw $names]

# clock unit
set corners [bounds [lsort -unique $unit]]
lassign $corners x0 y0 x1 y1
lappend draw [frame $corners 6 "fill none stroke '#ffffff' stroke-width 2"]
lappend draw "fill '#0c0f14c0' stroke none rectangle\
  [expr {[px $x1] + 10}],[expr {[py $y1] - 34}] [expr {[px $x1] + 220}],[expr {[py $y1] - 12}]"
lappend draw [caption [expr {[px $x1] + 14}] [expr {[py $y1] - 17}] 17 "#ffffff" start "clock unit, u_clock_reset"]

# title and legend
set title [format "%s planned clock trees (%s), die %.1f x %.1f um" [$block getName] \
  [file tail $::env(PICTURE_ODB)] $die_width $die_height]
lappend draw [caption [expr {$width / 2}] 28 20 "#ffffff" middle $title]
lappend draw [caption [expr {$width / 2}] 52 15 "#b4bcc8" middle "straight lines from each tree driver to its loads,\
  drive buffer to trunk repeater to quadrant root, then down to the taps"]

set row [expr {$height - $bottom_band + 40}]
set x 40
dict for {domain clock} $clocks {
  set colour [dict get $colours $domain]
  set count [dict get $quadrants $domain]
  lappend draw "stroke '$colour' stroke-width 5 line $x,[expr {$row - 6}] [expr {$x + 40}],[expr {$row - 6}]"
  lappend draw [caption [expr {$x + 50}] $row 17 $colour start [format "%s, %d %s, %d taps" $clock $count \
    [expr {$count == 1 ? "quadrant" : "quadrants"}] [llength [dict get $taps $domain]]]]
  incr x 440
}

set row [expr {$row + 40}]
set middle [expr {$row - 6}]
set grey "#c8c8c8"
set entries [list \
  46 "fill '$grey' stroke '#000000' stroke-width 1 circle 46,$middle 50,$middle" $grey "tap" \
  126 "fill '$grey' stroke '#ffffff' stroke-width 1 rectangle 121,[expr {$middle - 5}] 131,[expr {$middle + 5}]" \
    $grey "trunk repeater, quadrant root" \
  420 "fill '$gate_colour' stroke none circle 420,$middle 422.5,$middle" $gate_colour \
    "clock gate heads, [expr {[llength $heads] / 2}] ($copies copies)" \
  774 "fill none stroke '$spare_colour' stroke-width 1.5 rectangle 768,[expr {$middle - 5}] 780,[expr {$middle + 5}]" \
    $spare_colour "spare islands, [dict size $islands]" \
  994 "fill '#262d3a' stroke '#8290a4' stroke-width 1.5 rectangle 988,[expr {$middle - 5}] 1000,[expr {$middle + 5}]" \
    $grey "SRAM macros"]
foreach {x shape colour text} $entries {
  lappend draw $shape [caption [expr {$x + 14}] $row 16 $colour start $text]
}

set file [open $out/clock_tree.mvg w]
puts $file [join $draw \n]
close $file
exec convert mvg:$out/clock_tree.mvg -depth 8 $out/clock_tree.png
puts [format "clock picture: %d tree lines, %d taps, %d clock gate heads, %d spare islands" [llength $edges] \
  [llength [concat {*}[dict values $taps]]] [expr {[llength $heads] / 2}] [dict size $islands]]
