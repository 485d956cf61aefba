# one corner only
set corner $::env(VIEWS_CORNER)
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# parasitics
source $::env(EXTRACTION_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The port nets join each pad to its bond pad by abutting pins and hold no
# wire. They stay out of the file, as out of sign-off's, so that they keep the
# pad pins' own loads and take no extracted pad metal.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
set wired {}
foreach net [get_nets *] {
  if { ![dict exists $ports [get_full_name $net]] } {
    lappend wired $net
  }
}
set raw $::env(WORK_DIR)/cuanza_chip_$corner.raw.spef
write_spef -nets $wired $raw

# The kit's rules hold a single model, so the slow and fast files scale its
# capacitance through the C_UNIT header, by the factors that sign-off applies
# to its own corner parasitics. Resistance stays nominal.
set handle [open $raw r]
set text [read $handle]
close $handle
if { ![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::env(CAPACITANCE_SCALE) PF\n" text] } {
  error "no *C_UNIT 1 PF line in $raw"
}
set handle [open $::env(SPEF_FILE) w]
puts -nonewline $handle $text
close $handle
unset text
file delete $raw
read_spef $::env(SPEF_FILE)

# model
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name cuanza_chip_$corner -cell_name cuanza_chip $::env(LIBERTY_FILE)
