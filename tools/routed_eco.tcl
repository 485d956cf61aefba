# routed hold ECO, one mode and one corner a session
# The mode is timed on wires extracted from the routed layout. Where hold
# misses, laypnr repairs on those wires, routes the touched nets again and
# extracts once more; a round that does not help is taken back. Nothing is
# changed where every hold check is met.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extraction as at sign-off
# The pad nets reach their bond pads by abutment and hold no wire, so they keep
# their pins' loads and take no extracted plate, and the capacitance of the
# corner is scaled in the parasitics' unit.
set extract_args [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults]
proc routed_parasitics { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics {*}$::extract_args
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
  set spef $::env(ECO_SPEF)
  write_spef -nets $wired $spef
  set handle [open $spef r]
  set text [read $handle]
  close $handle
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(ECO_CAP_SCALE) PF" text] } {
    error "no capacitance unit line in $spef"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
}
routed_parasitics

set report $::env(ECO_REPORT)
set handle [open $report w]
puts $handle "mode $::env(ECO_MODE), before"
close $handle
report_worst_slack -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -min -digits 3 >> $report

set hold [worst_slack -min]
set setup [worst_slack -max]
if { $hold >= $::env(ECO_HOLD_TARGET) } {
  set handle [open $report a]
  puts $handle [format "no repair: hold %.3f ns, setup %.3f ns" $hold $setup]
  close $handle
  exit
}

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_routed_timing -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract_args
routed_parasitics

set handle [open $report a]
puts $handle "\nmode $::env(ECO_MODE), after"
puts $handle "cells added: [expr { [llength [[ord::get_db_block] getInsts]] - $cells_before }]"
close $handle
report_worst_slack -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
check_placement
write_db $::env(ECO_OUTPUT)
