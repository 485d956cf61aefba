# Nets that the metal fill keeps away from: every net on a setup path whose
# slack at the slow corner, from the routed wires without fill, lies under
# KEEPAWAY_SLACK in the mode of KEEPAWAY_SDC, one mode a session, since the
# constraints of two modes would add up in one. The fill step draws no
# fill within a band around their wires, since fill raises a long net's
# capacitance by up to half.
set limit $::env(KEEPAWAY_SLACK)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

# extraction of the slow corner, as for the final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The port nets join each pad to its bond pad by abutting pins and hold no
# wire, so they keep the pins' own loads, as in the final timing, and the fill
# has nothing to keep away from.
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
set spef $::env(KEEPAWAY_NETS).spef
write_spef -nets $wired $spef
set handle [open $spef r]
set text [read $handle]
close $handle
if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text] } {
  error "no capacitance unit line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $::env(KEEPAWAY_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 \
  -endpoint_path_count 4 -unique_paths_to_endpoint]
set nets [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      if { ![dict exists $ports [get_full_name $net]] } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
}
set line [format "%s: worst setup slack %.3f ns, %d paths under %.2f ns, %d nets" \
  [file tail $::env(KEEPAWAY_SDC)] [worst_slack -max] [llength $paths] $limit [dict size $nets]]
file delete $spef

set handle [open $::env(KEEPAWAY_NETS) w]
puts $handle "# $line"
puts $line
foreach net [lsort [dict keys $nets]] {
  puts $handle $net
}
close $handle
puts "[dict size $nets] nets written to $::env(KEEPAWAY_NETS)"
