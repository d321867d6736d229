source [file join [file dirname [info script]] stage.tcl]
load_stage $stage_dir/2_2_macros.odb

proc port_names {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

# the column, from the placed macros
set column_west 1e9
set column_east 0
foreach inst [macro_instances] {
  set column_west [expr {min($column_west, [microns [[$inst getBBox] xMin]])}]
  set column_east [expr {max($column_east, [microns [[$inst getBBox] xMax]])}]
}
set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_height / 2}]

# ringlets west, ringlet 0 in the north half
set_io_pin_constraint -pin_names [port_names ringlet0_*] -region left:[expr {$middle + 10}]-[expr {$die_height - 20}]
set_io_pin_constraint -pin_names [port_names ringlet1_*] -region left:20-[expr {$middle - 10}]

# clock, phase, reset and test in the middle of the east edge, client copy above them and
# client add below
set test_ports [port_names {clk_core scan_clk rst_* test_mode scan_en scan_in* scan_out* clock_phase*}]
set clock_low [expr {$middle - $clock_pin_span / 2}]
set clock_high [expr {$middle + $clock_pin_span / 2}]
set_io_pin_constraint -pin_names $test_ports -region right:$clock_low-$clock_high
set_io_pin_constraint -pin_names [port_names client_copy_*] -region right:[expr {$clock_high + 10}]-[expr {$die_height - 20}]
set_io_pin_constraint -pin_names [port_names client_add_*] -region right:20-[expr {$clock_low - 10}]

# configuration north over the west strip
set_io_pin_constraint -pin_names [port_names cfg_*] -region top:20-[expr {$column_west - 10}]

# traffic manager bus above and below the corridor east of the column
set pass_low $column_east
set pass_high [expr {min($column_east + $pass_pin_span, $die_width - 20)}]
set_io_pin_constraint -pin_names [port_names pass_in*] -region top:$pass_low-$pass_high
set_io_pin_constraint -pin_names [port_names pass_out*] -region bottom:$pass_low-$pass_high

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
