read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out $::env(PICTURE_DIR)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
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
set domains {core clk_core "#ff5a5a" ringlet clk_ringlet "#40b4ff" cfg clk_cfg "#5adc5a"}
set trunks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_([a-z]+)_[a-z]+_[a-z]+_trunk$} [$inst getName] -> domain]} {
    dict lappend trunks $domain $inst
  }
}
set missing {}
foreach {domain clock colour} $domains {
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
# to the quadrant root, and each node level below the root adds one.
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
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set scale [expr {($width - 2 * $margin) / $die_width}]
set height [expr {round($top_band + $die_height * $scale + $bottom_band)}]

proc px {x} {
  return [format %.1f [expr {$::margin + ($x - $::die_x0) * $::scale}]]
}

proc py {y} {
  return [format %.1f [expr {$::top_band + ($::die_y1 - $y) * $::scale}]]
}

proc caption {x y size colour anchor string} {
  return "push graphic-context font 'DejaVu-Sans' font-size $size fill '$colour' stroke none\
    text-anchor $anchor text $x,$y '$string' pop graphic-context"
}

set draw [list "viewbox 0 0 $width $height" "fill '#0c0f14' rectangle 0,0 $width,$height"]
lappend draw "fill none stroke '#707888' stroke-width 1 rectangle [px $die_x0],[py $die_y1]\
  [px [expr {$die_x0 + $die_width}]],[py [expr {$die_y1 - $die_height}]]"
set core [$block getCoreArea]
lappend draw "fill none stroke '#3a4250' stroke-width 1 rectangle\
  [px [expr {[$core xMin] / $dbu}]],[py [expr {[$core yMax] / $dbu}]]\
  [px [expr {[$core xMax] / $dbu}]],[py [expr {[$core yMin] / $dbu}]]"

# macros
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend draw "fill '#262d3a' stroke '#8290a4' stroke-width 1.5 rectangle\
      [px [expr {[$box xMin] / $dbu}]],[py [expr {[$box yMax] / $dbu}]]\
      [px [expr {[$box xMax] / $dbu}]],[py [expr {[$box yMin] / $dbu}]]"
    # Names stand in the upper part of the macro, clear of the trunks along the unit's row.
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[py [expr {[$box yMax] / $dbu}]] + 0.3 * ([$box yMax] - [$box yMin]) / $dbu * $scale + 6}]
    lappend names [caption [px $x] $y 17 "#e8ecf0" middle [string map {/u_macro ""} [$inst getName]]]
  }
}

# spare islands
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set islands $island $corners
  }
}
dict for {island corners} $islands {
  lassign [lmap value $corners {expr {$value / $dbu}}] x0 y0 x1 y1
  lappend draw "fill none stroke '#d68cff' stroke-width 1.5 rectangle\
    [expr {[px $x0] - 2}],[expr {[py $y1] - 2}] [expr {[px $x1] + 2}],[expr {[py $y0] + 2}]"
  lappend draw [caption [px [expr {($x0 + $x1) / 2}]] [expr {[py $y0] + 15}] 12 "#d68cff" middle $island]
}

# trees, widest first
# The trunks of the three domains share the unit's row, so each domain's trunk is
# drawn narrower than the one before it and all stay visible where they overlap.
set trunk_widths {core 8 ringlet 5 cfg 2}
foreach level {3 2 1} {
  foreach {domain clock colour} $domains {
    foreach edge $edges {
      lassign $edge edge_domain edge_level x0 y0 x1 y1
      if {$edge_domain eq $domain && min($edge_level, 3) == $level} {
        lappend draw "stroke '$colour' stroke-width [expr {1.0 + 0.5 * (3 - $level)}]\
          line [px $x0],[py $y0] [px $x1],[py $y1]"
      }
    }
  }
}
foreach {domain clock colour} $domains {
  foreach edge $edges {
    lassign $edge edge_domain edge_level x0 y0 x1 y1
    if {$edge_domain eq $domain && $edge_level == 0} {
      lappend draw "stroke '$colour' stroke-width [dict get $trunk_widths $domain]\
        line [px $x0],[py $y0] [px $x1],[py $y1]"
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
foreach {domain clock colour} $domains {
  foreach tap [dict get $taps $domain] {
    lassign $tap x y
    lappend draw "fill '$colour' stroke '#000000' stroke-width 1 circle [px $x],[py $y] [expr {[px $x] + 4.5}],[py $y]"
  }
}
foreach marker $markers {
  lassign $marker domain x y
  set colour [lindex $domains [expr {[lsearch $domains $domain] + 2}]]
  lappend draw "fill '$colour' stroke '#ffffff' stroke-width 1 rectangle\
    [expr {[px $x] - 5}],[expr {[py $y] - 5}] [expr {[px $x] + 5}],[expr {[py $y] + 5}]"
}

set draw [concat $draw $names]

# clock unit
set unit_box {}
foreach inst [lsort -unique $unit] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$unit_box ne ""} {
    lassign $unit_box x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set unit_box $corners
}
lassign [lmap value $unit_box {expr {$value / $dbu}}] x0 y0 x1 y1
lappend draw "fill none stroke '#ffffff' stroke-width 2 rectangle\
  [expr {[px $x0] - 6}],[expr {[py $y1] - 6}] [expr {[px $x1] + 6}],[expr {[py $y0] + 6}]"
lappend draw "push graphic-context fill '#0c0f14c0' stroke none rectangle\
  [expr {[px $x1] + 10}],[expr {[py $y1] - 34}] [expr {[px $x1] + 182}],[expr {[py $y1] - 12}] pop graphic-context"
lappend draw [caption [expr {[px $x1] + 14}] [expr {[py $y1] - 17}] 17 "#ffffff" start "clock unit, u_clock_reset"]

# title and legend
set title [format "%s planned clock trees (%s), die %.1f x %.1f um" [$block getName] \
  [file tail $::env(PICTURE_ODB)] $die_width $die_height]
lappend draw [caption [expr {$width / 2}] 28 20 "#ffffff" middle $title]
lappend draw [caption [expr {$width / 2}] 52 15 "#b4bcc8" middle \
  "straight lines from each tree driver to its loads, drive buffer to trunk repeater to root, then down to the taps"]

set row [expr {$height - $bottom_band + 40}]
set column 40
foreach {domain clock colour} $domains {
  set count [llength [dict get $taps $domain]]
  lappend draw "stroke '$colour' stroke-width 5 line $column,[expr {$row - 6}] [expr {$column + 40}],[expr {$row - 6}]"
  lappend draw [caption [expr {$column + 50}] $row 17 $colour start \
    "$clock, [dict get $quadrants $domain] [expr {[dict get $quadrants $domain] == 1 ? "quadrant" : "quadrants"}], $count taps"]
  incr column 440
}
set row [expr {$row + 40}]
set x 46
lappend draw "fill '#c8c8c8' stroke '#000000' stroke-width 1 circle $x,[expr {$row - 6}] [expr {$x + 4}],[expr {$row - 6}]"
lappend draw [caption [expr {$x + 14}] $row 16 "#c8c8c8" start "tap"]
set x 126
lappend draw "fill '#c8c8c8' stroke '#ffffff' stroke-width 1 rectangle\
  [expr {$x - 5}],[expr {$row - 11}] [expr {$x + 5}],[expr {$row - 1}]"
lappend draw [caption [expr {$x + 14}] $row 16 "#c8c8c8" start "trunk repeater, quadrant root"]
set x 420
lappend draw "fill '$gate_colour' stroke none circle $x,[expr {$row - 6}] [expr {$x + 2.5}],[expr {$row - 6}]"
lappend draw [caption [expr {$x + 12}] $row 16 $gate_colour start \
  "clock gate heads, [expr {[llength $heads] / 2}] ($copies copies)"]
set x 780
lappend draw "fill none stroke '#d68cff' stroke-width 1.5 rectangle [expr {$x - 12}],[expr {$row - 11}] $x,[expr {$row - 1}]"
lappend draw [caption [expr {$x + 10}] $row 16 "#d68cff" start "spare islands, [dict size $islands]"]
set x 1000
lappend draw "fill '#262d3a' stroke '#8290a4' stroke-width 1.5 rectangle [expr {$x - 12}],[expr {$row - 11}] $x,[expr {$row - 1}]"
lappend draw [caption [expr {$x + 10}] $row 16 "#c8c8c8" start "SRAM macros"]

set file [open $out/clock_tree.mvg w]
puts $file [join $draw \n]
close $file
exec convert mvg:$out/clock_tree.mvg -depth 8 $out/clock_tree.png
puts [format "clock picture: %d tree lines, %d taps, %d clock gate heads, %d spare islands" [llength $edges] \
  [llength [concat {*}[dict values $taps]]] [expr {[llength $heads] / 2}] [dict size $islands]]
