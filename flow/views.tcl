source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# one corner a session, so that the fast model never takes slow delays
read_corner $corner
read_db $stage_dir/6_final.odb

# The model is written without the ports' driving cells, because write_timing_model
# counts the driving cell into every arc and the chip's own drivers then count twice.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename create_generated_clock sdc_create_generated_clock
set generated_clocks {}
proc create_generated_clock {args} {
  dict set ::generated_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]] $args
  sdc_create_generated_clock {*}$args
}
read_constraints $flow_dir/rpr_fsu_func.sdc
# The flat names hold slashes, and the SPEF declares another divider for them, so it
# is read as the flow reads it. A plain read_spef left the gated clock nets unannotated.
read_corner_parasitics $stage_dir/6_final $corner

# timing model
# write_timing_model writes arcs only against clocks that have a port among their
# sources, so the divided clocks, which start inside the block, left the ringlet, cfg
# and domain reset ports without arcs. They are declared again as the constraints
# declare them, with the clk_core port as a second source stopped right behind the
# port, so that their arcs are written against clk_core from the same edge. A port with
# several clocks gets no clock tree arcs, so those come from a first model written with
# the constraints as read.
set plain_model $stage_dir/views_${corner}_plain.lib
write_timing_model -library_name rpr_fsu_$corner $plain_model

dict for {name definition} $generated_clocks {
  sdc_create_generated_clock {*}[lrange $definition 0 end-1] -add [concat [lindex $definition end] [get_ports clk_core]]
}
set divided [get_clocks [dict keys $generated_clocks]]
set_propagated_clock $divided
set port_loads [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks $divided $port_loads

set model $views_dir/rpr_fsu_$corner.lib
write_timing_model -library_name rpr_fsu_$corner $model

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc pin_group {text name} {
  set start [string first "    pin(\"$name\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $name in the timing model"
  }
  return [list $start [expr {$end + 6}]]
}

set plain_text [read_text $plain_model]
set model_text [read_text $model]
lassign [pin_group $plain_text clk_core] from to
set clock_pin [string range $plain_text $from $to]
if {[string first clock_tree_path $clock_pin] < 0} {
  error "the first model has no clock tree arcs on clk_core"
}
lassign [pin_group $model_text clk_core] from to
write_text $model [string replace $model_text $from $to $clock_pin]
file delete $plain_model
puts "wrote $model"

# abstract
# write_abstract_lef gives the TopMetal1 straps as the VDD and VSS pins but covers
# TopMetal1 whole, the straps included. The cover is cut back to the space beside,
# above and below the straps, and TopMetal2 stays free for the chip's grid.
if {$corner eq "slow"} {
  set abstract $stage_dir/views_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set lef [read_text $abstract]

  set die [[block] getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set top_cover "    LAYER TopMetal1 ;\n     RECT  0 0 $die_width $die_height ;\n"
  if {[string first $top_cover $lef] < 0} {
    error "the abstract has no TopMetal1 obstruction over the die"
  }

  set straps {}
  foreach name {VDD VSS} {
    if {[string first "  PIN $name\n" $lef] < 0} {
      error "the abstract has no pin $name"
    }
    foreach bpin [[[block] findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }

  set cover "    LAYER TopMetal1 ;\n"
  set west 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x_low y_low x_high y_high
    if {$x_low > $west} {
      append cover "     RECT  $west 0 $x_low $die_height ;\n"
    }
    append cover "     RECT  $x_low 0 $x_high $y_low ;\n"
    append cover "     RECT  $x_low $y_high $x_high $die_height ;\n"
    set west $x_high
  }
  if {$west < $die_width} {
    append cover "     RECT  $west 0 $die_width $die_height ;\n"
  }

  write_text $views_dir/rpr_fsu.lef [string map [list $top_cover $cover] $lef]
  file delete $abstract
  puts "wrote $views_dir/rpr_fsu.lef"
}
