# extraction as sign-off does it
# The kit's reference rules are nominal and hold no via resistance. The cut resistances
# are set on the technology, and each corner's SPEF is the nominal one with its
# capacitance unit scaled (maximum RC at slow, minimum RC at fast).
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# Extraction drops the router's patches from the wires in memory, so the database must
# not be written after this.
proc write_corner_parasitics {prefix} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $prefix.nominal.spef

  set file [open $prefix.nominal.spef]
  set text [read $file]
  close $file
  file delete $prefix.nominal.spef
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "no capacitance unit of 1 PF in the extracted SPEF"
  }

  # The layout is flat, so a slash is part of a name, and the reader would look for a
  # module there. Another divider is declared to avoid that.
  set names [string range $text 0 [string first "*D_NET" $text]]
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
    set text [string map {"*DIVIDER /" "*DIVIDER |"} $text]
  }

  set start [string first "*C_UNIT 1 PF" $text]
  dict for {corner scale} $::capacitance_scale {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [string replace $text $start [expr {$start + 11}] "*C_UNIT $scale PF"]
    close $file
    puts "wrote ${prefix}_$corner.spef"
  }
}

# The tree builder escapes the slashes in the names of its nets and buffers under a
# kept module, and the SPEF reader finds only the plain form, so the names are made
# plain before extraction and before the SPEF is read.
proc plain_names {} {
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

proc read_corner_parasitics {prefix corner} {
  set spef ${prefix}_$corner.spef
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER (\S)} $line -> divider] || [string match "*D_NET*" $line]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
