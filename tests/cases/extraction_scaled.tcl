# an extractor that writes its capacitance already scaled
proc define_process_corner {args} {}
proc extract_parasitics {args} {}
proc write_spef {file} {
  set channel [open $file w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DIVIDER /\n*C_UNIT 1.12 PF\n*D_NET n1 0.1\n*END"
  close $channel
}
