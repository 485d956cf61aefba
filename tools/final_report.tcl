# The signal pads reach their bond pads through abutting pins, without wires,
# and laypnr's extraction counts such nets as opens (RCX-0570) and then keeps
# no parasitics at all (RCX-0577). The wrapper first makes sure that the only
# nets without wires are those joining a pad to its bond pad, and only then
# lets the extraction pass over them with -allow_connection_faults.
rename extract_parasitics laypnr_extract_parasitics
proc extract_parasitics { args } {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] != "NULL" } {
      continue
    }
    set kinds {}
    foreach iterm [$net getITerms] {
      lappend kinds [[[$iterm getInst] getMaster] getType]
    }
    if { [llength $kinds] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set kinds [lsort -unique $kinds]
    if { $kinds ni {{COVER PAD_INPUT} {COVER PAD_OUTPUT}} || [llength [$net getBTerms]] != 1 } {
      error "net [$net getName] has no wires and is not a pad's bond pad net ($kinds)"
    }
    incr unwired
  }
  puts "extraction: $unwired bond pad nets joined by abutment"
  laypnr_extract_parasitics -allow_connection_faults {*}$args
}
