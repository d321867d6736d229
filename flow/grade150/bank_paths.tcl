# Copy bank read paths on a routed database with its extracted wires, slow corner:
# for each bank, the farthest capture flop from its B_DOUT pin and the worst read
# slack, and the slack at B_MEN and B_REN. BANKS_ODB and BANKS_SPEF name the inputs.
source [file join [file dirname [info script]] stage.tcl]
read_corner slow
read_db $::env(BANKS_ODB)
set ::clock_tree_built 1
read_constraints $flow_dir/rpr_fsu_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(BANKS_SPEF)

proc worst_to {pin} {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    error "no path to [get_full_name $pin]"
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}

foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $capture_bank_master} {
    continue
  }
  set farthest 0.0
  set worst 1e9
  set bits 0
  foreach iterm [$inst getITerms] {
    if {![string match $capture_bank_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads"
    }
    set flop [lindex $loads 0]
    lassign [$iterm getAvgXY] found x y
    lassign [$flop getAvgXY] found flop_x flop_y
    set farthest [expr {max($farthest, [microns [expr {abs($x - $flop_x) + abs($y - $flop_y)}]])}]
    set worst [expr {min($worst, [worst_to [get_pins [[$flop getInst] getName]/D]])}]
    incr bits
  }
  puts [format "bank %s: %d read bits, farthest capture flop %.1f um, worst read slack %.3f ns, B_MEN %.3f ns, B_REN %.3f ns" \
    [$inst getName] $bits $farthest $worst [worst_to [get_pins [$inst getName]/B_MEN]] [worst_to [get_pins [$inst getName]/B_REN]]]
}
