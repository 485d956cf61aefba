# spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

# placed timing with estimated wires and ideal clocks
set report $::env(REPORTS_DIR)/3_timing.rpt
estimate_parasitics -placement
report_wns -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
