# routed ECO, one mode and one corner a session
# The mode is timed on wires extracted from the routed layout. Where hold
# misses (ECO_CHECK hold), or setup falls below ECO_SETUP_TARGET (ECO_CHECK
# setup, which mends broken capacitance and slew limits as well), laypnr
# repairs on those wires, routes the touched nets again and extracts once
# more; a round that does not help is taken back. Nothing is changed where the
# check is met.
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

set check $::env(ECO_CHECK)
set hold [worst_slack -min]
set setup [worst_slack -max]
set limits [expr { [sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] }]
if { $check == "hold" } {
  set met [expr { $hold >= $::env(ECO_HOLD_TARGET) }]
} elseif { $check == "setup" } {
  set met [expr { $setup >= $::env(ECO_SETUP_TARGET) }]
} else {
  error "ECO_CHECK is '$check', not hold or setup"
}
if { $met } {
  set handle [open $report a]
  puts $handle [format "no repair: hold %.3f ns, setup %.3f ns, %d pins over limits, macro pins included" $hold $setup $limits]
  close $handle
  exit
}

# The repair extracts every net itself, and took each port net with its bond
# pad's plate (1.9 pF, 2 ns at an input), so the bond pads leave their nets
# until the database is written, and the port nets stay untouched.
set bond_pads {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == $::env(IO_BONDPAD_NAME) } {
      lappend bond_pads [list $iterm $net [$net isDoNotTouch]]
    }
  }
}
foreach entry $bond_pads {
  lassign $entry iterm net touch
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
}

proc logic_cell_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0 } {
      incr count
    }
  }
  return $count
}
set cells_before [logic_cell_count]
if { $check == "hold" } {
  repair_routed_timing -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract_args
} else {
  set design_args {}
  foreach { option name } { -cap_margin CAP_MARGIN -slew_margin SLEW_MARGIN } {
    if { [info exists ::env($name)] && $::env($name) != "" } {
      lappend design_args $option $::env($name)
    }
  }
  repair_routed_timing -skip_hold -setup_margin $::env(ECO_SETUP_MARGIN) -extract_args $extract_args \
    -design_args $design_args
}
# The repair fills the gaps that it opens with filler cells, so these give
# way to decap cells wherever four sites or more are free.
set filler_masters $::env(FILL_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
  if { [lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0 } {
    odb::dbInst_destroy $inst
  }
}
source $::env(DECAP_SCRIPT)
filler_placement $filler_masters
global_connect

routed_parasitics

set handle [open $report a]
puts $handle "\nmode $::env(ECO_MODE), after"
puts $handle "cells added, filler cells aside: [expr { [logic_cell_count] - $cells_before }]"
close $handle
report_worst_slack -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay [expr { $check == "hold" ? "min" : "max" }] -group_path_count 5 -format end >> $report
report_check_types -max_capacitance -max_slew -violators >> $report
check_placement

foreach entry $bond_pads {
  lassign $entry iterm net touch
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}
write_db $::env(ECO_OUTPUT)
