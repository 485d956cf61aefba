source [file join [file dirname [info script]] clock_measure.tcl]

# one corner only
set corner $::env(TIMING_CORNER)
set libraries [string toupper $corner]_LIB_FILES
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics from the routed metal
source $::env(PRE_FINAL_REPORT_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The port nets join each pad to its bond pad by abutting pins and hold no
# wire, so they keep the pins' own loads and take no extracted plate.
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
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
write_spef -nets $wired $spef

# The rules hold one model, so the corner's RC comes from scaling its
# capacitance, as sign-off does: 12% more at the slow corner, 12% less at the
# fast one.
set scale [dict get {slow 1.12 fast 0.88} $corner]
set handle [open $spef r]
set text [read $handle]
close $handle
if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] } {
  error "no capacitance unit line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef

set report $::env(REPORTS_DIR)/6_timing_$corner.rpt
set handle [open $report w]
puts $handle "corner $corner, parasitics from $spef"
if { $corner == "slow" } {
  set arrivals [clock_arrivals]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  puts $handle [clock_summary $arrivals]

  # bank read paths
  set candidates [get_pins u_core.u_table.candidate*/D]
  foreach macro [get_cells u_core.u_table.u_bank*.u_sram.u_macro] {
    set paths [find_timing_paths -path_delay max -from [get_pins [get_full_name $macro]/A_DOUT*] -to $candidates]
    if { [llength $paths] == 0 } {
      error "no path from [get_full_name $macro] to the candidate registers"
    }
    set path [lindex $paths 0]
    puts $handle [format "bank read %-40s slack %7.3f ns to %s" [get_full_name $macro] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# clock pin slew
set worst_slew 0
set worst_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $handle [format "worst slew at a clock pin %.3f ns (%s)" $worst_slew $worst_pin]
close $handle

report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -from [get_ports out_ready] -digits 3 >> $report
report_checks -path_delay min -from [get_ports out_ready] -digits 3 >> $report
report_checks -path_delay max -to [get_ports {out_data[*] out_valid}] -digits 3 >> $report
report_checks -path_delay min -to [get_ports {out_data[*] out_valid}] -digits 3 >> $report
report_checks -path_delay min -from [get_ports {in_data[*] in_valid in_first}] -digits 3 >> $report
