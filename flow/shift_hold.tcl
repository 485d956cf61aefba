source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] scan_reorder.tcl]

# shift mode on the built tree
# The functional repair saw scan enable and test mode held low, so no shift
# path and no path through the reset bypass was repaired. In shift mode the
# tester drives every input against the clock pin, and the tree delays the
# registers' clock by several nanoseconds.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# functional window of the input bus
# The shift budget leaves the input bus most of the 50 ns scan period, far
# more than it has in the functional mode, where each half is captured half
# an in_clk period after its latest change. The bus gets that window here,
# so that hold repair cannot spend it.
set_input_delay -clock clk -max $::env(SHIFT_INPUT_BUS_DELAY) [get_ports {in_data[*] in_valid in_first}]

# The first register of a chain can be an input register, which the scan
# input reaches through the functional mode's 10 ns crossing bound.
set_input_delay -clock clk -max $::env(SHIFT_SCAN_IN_DELAY) [get_ports {scan_in[*]}]
estimate_parasitics -placement

set margin $::env(SHIFT_HOLD_MARGIN)
set report $::env(REPORTS_DIR)/4_shift_hold.rpt
set handle [open $report w]
puts $handle "before repair"
close $handle
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

proc port_hold_slack { port } {
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no timing path from $port"
  }
  return [get_property [lindex $paths 0] slack]
}

proc pad_output { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm p2c]
    }
  }
  error "port $port has no pad"
}

# Cells that this session inserts are kept from the later functional repairs,
# which see no use for them and would size them down or remove them.
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] 1
}

# pad delays
# rst_n reaches the synchronizers, and in test mode every register through
# the bypass muxes, and scan_en reaches every scan flop. Both change as soon
# as the clock edge at the pins, so their hold checks are met by delay cells
# right after the pad, ahead of the whole tree.
set block [ord::get_db_block]

proc delay_after_pad { block port name margin report } {
  set pad_pin [pad_output $block $port]
  set pad_box [$pad_pin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set delay_x [expr { double([$pad_box xMin] + [$pad_box xMax]) / 2 / $dbu }]
  set delay_cells 0
  set slack [port_hold_slack $port]
  set handle [open $report a]
  puts $handle [format "%s hold slack before %.3f ns" $port $slack]
  close $handle
  while { $slack < $margin } {
    if { $delay_cells >= 16 } {
      error [format "%s hold slack stays at %.3f ns after %d delay cells" $port $slack $delay_cells]
    }
    set delay_y [expr { double($core_y + (2 + $delay_cells) * $row_height) / $dbu }]
    set net [$pad_pin getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(RESET_DELAY_CELL) \
      -location [list $delay_x $delay_y] -buffer_name $name -net_name $name
    incr delay_cells
    detailed_placement
    estimate_parasitics -placement
    set slack [port_hold_slack $port]
    puts [format "%s hold slack %.3f ns after %d delay cells" $port $slack $delay_cells]
  }
  set handle [open $report a]
  puts $handle [format "%s hold slack %.3f ns with %d delay cells" $port $slack $delay_cells]
  close $handle
}

delay_after_pad $block rst_n reset_delay $margin $report
delay_after_pad $block scan_en scan_enable_delay $margin $report

# scan output gates
# After a capture the tester raises scan_en and reads the first bit of the
# unload before the next edge, so each gate takes scan_en from its pad, ahead
# of the delay cells, and moves next to its output pad.
set scan_enable [[pad_output $block scan_en] getNet]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![string match scan_out_gate_* [$inst getName]] } {
    continue
  }
  [$inst findITerm B] disconnect
  [$inst findITerm B] connect $scan_enable
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set pad_box [[$iterm getInst] getBBox]
      set x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
      set y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
estimate_parasitics -placement

# hold repair
# Setup keeps its shift-mode margin of zero here. The functional setup
# repair at global routing follows.
repair_timing -hold -hold_margin $margin -setup_margin 0
detailed_placement

# output pads
# With OUTPUT_PAD_PINS set, each output pad's net ends at the pad alone, and
# a buffer kept from later repair takes its other loads. An output register's
# scan link, ordered again above, can run across the die and would otherwise
# load the path to its pad.
set output_cells {}
if { [info exists ::env(OUTPUT_PAD_PINS)] } {
  foreach pad_pin [get_pins $::env(OUTPUT_PAD_PINS)] {
    set others {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == input"] {
      if { [get_full_name $pin] != [get_full_name $pad_pin] } {
        lappend others [get_full_name $pin]
      }
    }
    if { [llength $others] > 0 } {
      set side [insert_buffer -buffer_cell $::env(OUTPUT_SIDE_BUFFER_CELL) -load_pins $others \
        -buffer_name output_side -net_name output_side]
      lappend output_cells $side
    }
  }
  puts "output pads with a side buffer: [llength $output_cells]"
  detailed_placement
}

set shift_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    lappend shift_cells [$inst getName]
  }
}
if { [llength $shift_cells] > 0 } {
  set_dont_touch [get_cells $shift_cells]
}
set handle [open $report a]
puts $handle "shift-mode cells kept from later repair: [llength $shift_cells]"
close $handle
check_placement -verbose
estimate_parasitics -placement

set handle [open $report a]
puts $handle "\nafter repair"
close $handle
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -from [get_ports rst_n] -digits 3 >> $report
report_checks -path_delay min -from [get_ports scan_en] -digits 3 >> $report

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
