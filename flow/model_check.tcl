source [file join [file dirname [info script]] stage.tcl]
source $flow_dir/parasitics.tcl
set ::clock_tree_built 1
set corner $::env(MODEL_CORNER)
set figures_file $::env(MODEL_FIGURES)

read_corner $corner
read_db $stage_dir/6_final.odb

# constraints as for the timing model
# The ports get no driving cell, as in the model. Their delays are replaced by zero
# delays on clk_core, so that every figure counts from the clk_core port edge as the
# model's arcs do. write_timing_model leaves the derates out, so they are held back
# here and applied only for the figures with OCV.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {}
rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {}
rename set_timing_derate sdc_set_timing_derate
set derates {}
proc set_timing_derate {args} {
  lappend ::derates $args
}
rename set_load sdc_set_load
set output_load 0.0
proc set_load {value objects} {
  set ::output_load $value
  sdc_set_load $value $objects
}
read_constraints $flow_dir/rpr_fsu_func.sdc

# a sample of every interface
set sample {
  ringlet0_rx_valid ringlet0_rx_first ringlet0_rx_data[0] ringlet0_rx_data[63] ringlet0_add_ready
  ringlet0_transit_valid ringlet0_transit_data[31] ringlet0_add_valid ringlet0_add_data[63]
  ringlet1_rx_valid ringlet1_rx_last ringlet1_rx_data[32] ringlet1_add_ready
  ringlet1_transit_first ringlet1_transit_data[0] ringlet1_add_last ringlet1_add_data[7]
  client_add_valid client_add_first client_add_data[0] client_add_data[63] client_add_ringlet[1] client_copy_ready
  client_add_ready client_copy_valid client_copy_last client_copy_data[63] client_copy_ringlet
  cfg_in_valid cfg_in_data[0] cfg_in_data[15] cfg_out_ready
  cfg_in_ready cfg_out_valid cfg_out_data[0] cfg_out_data[15]
  pass_in[0] pass_in[71] pass_in[143] pass_out[0] pass_out[72] pass_out[143]
  clock_phase[0] clock_phase[1]
  rst_n rst_core_n rst_ringlet_n rst_cfg_n
}
set inputs {}
set outputs {}
foreach name $sample {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
sdc_set_input_delay 0 -clock clk_core $inputs
sdc_set_output_delay 0 -clock clk_core $outputs
# The flat names hold slashes, and the SPEF declares another divider for them, so it
# is read as the flow reads it. A plain read_spef left the gated clock nets unannotated.
read_corner_parasitics $stage_dir/6_final $corner

# A setup path from a clk_core input is launched one clk_core period before the first
# edge of its capture clock, and a hold path at the common edge at time 0. Output
# paths start at the register's edge at time 0. Path times are in seconds.
set core_period [expr {[get_property [get_clocks clk_core] period] * 1e-9}]

proc input_figure {port check transition} {
  set ends [find_timing_paths -${transition}_from $port -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst -1e30
  foreach end $ends {
    set arrival [$end data_arrival_time]
    set clock_delay [$end target_clk_delay]
    if {$check eq "max"} {
      set launch [expr {[get_property [$end target_clk] period] * 1e-9 - $::core_period}]
      set figure [expr {$arrival - $launch + [$end margin] - $clock_delay}]
    } else {
      set figure [expr {$clock_delay + [$end margin] - $arrival}]
    }
    set worst [expr {max($worst, $figure)}]
  }
  return [list $worst [llength $ends]]
}

proc output_figure {port check transition} {
  set ends [find_timing_paths -${transition}_to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  return [list [[lindex $ends 0] data_arrival_time] 1]
}

proc collect {} {
  set found {}
  foreach port $::inputs {
    foreach {check name} {max setup min hold} {
      foreach transition {rise fall} {
        dict set found [list [get_full_name $port] $name $transition] [input_figure $port $check $transition]
      }
    }
  }
  foreach port $::outputs {
    foreach {check name} {max clock_to_output min clock_to_output_min} {
      foreach transition {rise fall} {
        dict set found [list [get_full_name $port] $name $transition] [output_figure $port $check $transition]
      }
    }
  }
  return $found
}

set nominal [collect]
foreach derate $derates {
  sdc_set_timing_derate {*}$derate
}
set derated [collect]

# the insertion that the port budgets count from
foreach clock [all_clocks] {
  puts [format "mean arrival %s %s %.3f ns" $corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

set channel [open $figures_file w]
puts $channel "port,check,transition,nominal_ns,ocv_ns,endpoints,load_pf"
dict for {key figure} $nominal {
  lassign $key port check transition
  set load [expr {[string match clock_to_output* $check] ? $output_load : ""}]
  if {[llength $figure] == 0} {
    puts $channel "$port,$check,$transition,,,0,$load"
    continue
  }
  lassign $figure value count
  set ocv [lindex [dict get $derated $key] 0]
  puts $channel [format "%s,%s,%s,%.5f,%.5f,%d,%s" $port $check $transition [expr {$value * 1e9}] [expr {$ocv * 1e9}] $count $load]
}
close $channel
puts "wrote $figures_file"
