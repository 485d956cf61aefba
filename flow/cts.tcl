source [file join [file dirname [info script]] clock_measure.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set branch_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_BRANCH_DIAMETER)]

proc pad_pin { block port pin } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      return [$inst findITerm $pin]
    }
  }
  error "port $port has no pad"
}

proc branch_cells { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend cells {*}[branch_cells [$output getNet]]
        }
      }
    }
  }
  return $cells
}

proc fix_branch { driver } {
  set cells [list $driver {*}[branch_cells [[$driver findITerm X] getNet]]]
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  return [llength $cells]
}

# root of the clock tree
set clock_input [pad_pin $block clk p2c]
set root_net [$clock_input getNet]
set register_inputs {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend register_inputs $iterm
    lappend register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set pin_box [$clock_input getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [[$block getCoreArea] yMin] + 2 * $row_height }]

# bank branch
# It leaves the pad ahead of the register tree, and the tree builder gives it
# its own buffers to the sixteen clock pins of the banks.
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
set bank_root [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] bank_clock_root]
$bank_root setLocation $root_x $root_y
$bank_root setPlacementStatus PLACED
[$bank_root findITerm A] connect $root_net
[$bank_root findITerm X] connect $bank_net
foreach inst [$block getInsts] {
  if { [string match $::env(BANK_MASTER) [[$inst getMaster] getName]] } {
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] connect $bank_net
    }
  }
}
global_connect
clock_tree_synthesis -clk_nets bank_clock {*}$branch_args
estimate_parasitics -placement

# test clock branch
set test_net [odb::dbNet_create $block test_clock]
$test_net setSigType CLOCK
set test_root [odb::dbInst_create $block [$db findMaster $::env(TEST_CLOCK_ROOT_CELL)] test_clock_root]
$test_root setLocation $root_x [expr { $root_y + 28 * $row_height }]
$test_root setPlacementStatus PLACED
[$test_root findITerm A] connect $root_net
[$test_root findITerm X] connect $test_net
# The tree builder may have cloned a mux while its test pin was off the
# tree, so each clone's pin joins the branch too.
foreach name $::env(TEST_CLOCK_PINS) {
  lassign [split $name /] inst_name pin_name
  set clone_pattern "clone_*_[string map {. _} $inst_name]"
  foreach inst [$block getInsts] {
    if { [$inst getName] == $inst_name || [string match $clone_pattern [$inst getName]] } {
      [$inst findITerm $pin_name] connect $test_net
      puts "test clock pin [$inst getName]/$pin_name"
    }
  }
}
global_connect
clock_tree_synthesis -clk_nets test_clock {*}$branch_args
estimate_parasitics -placement

# register delay
# The banks' read data is late at the slow corner, so the registers behind
# the tree wait for it: delay cells go between the pad and the root of the
# register tree until the banks run far enough ahead.
set target $::env(BANK_CLOCK_ADVANCE)
set arrivals [clock_arrivals]
set delay_cells {}
while { [dict get $arrivals advance] < $target } {
  if { [llength $delay_cells] >= 12 } {
    error "bank clock advance stays at [dict get $arrivals advance] ns after [llength $delay_cells] delay cells"
  }
  set shortfall [expr { $target - [dict get $arrivals advance] }]
  set cell [expr { $shortfall > 0.4 ? $::env(CLOCK_DELAY_CELL) : $::env(CLOCK_TRIM_CELL) }]
  set x [expr { double($root_x) / $dbu }]
  set y [expr { double($root_y + (1 + [llength $delay_cells]) * $row_height) / $dbu }]
  lappend delay_cells [insert_buffer -buffer_cell $cell -load_pins $register_pins -location [list $x $y] \
    -buffer_name clock_delay -net_name clock_delay]
  detailed_placement
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
  puts [format "bank clock advance %.3f ns after %s" [dict get $arrivals advance] $cell]
}
set register_net [[lindex $register_inputs 0] getNet]

# net of the delay chain after its first count cells
proc chain_net { count cells first last } {
  if { $count <= 0 } {
    return $first
  }
  if { $count >= [llength $cells] } {
    return $last
  }
  set cell [get_full_name [get_cells [lindex $cells [expr { $count - 1 }]]]]
  return [[[[ord::get_db_block] findInst $cell] findITerm X] getNet]
}

# early branch
# With EARLY_CLOCK_PINS set, those clock pins leave the register tree for a
# branch of their own that leaves the delay chain EARLY_CLOCK_LEAD cells
# before its end, so that their registers launch that much earlier.
set early_cells {}
if { [info exists ::env(EARLY_CLOCK_PINS)] } {
  set early_net [odb::dbNet_create $block early_clock]
  $early_net setSigType CLOCK
  set early_root [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] early_clock_root]
  $early_root setLocation $root_x [expr { $root_y + 42 * $row_height }]
  $early_root setPlacementStatus PLACED
  set early_tap [expr { [llength $delay_cells] - $::env(EARLY_CLOCK_LEAD) }]
  [$early_root findITerm A] connect [chain_net $early_tap $delay_cells $root_net $register_net]
  [$early_root findITerm X] connect $early_net
  set early_pins 0
  foreach pin [get_pins $::env(EARLY_CLOCK_PINS)] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $early_net
    incr early_pins
  }
  global_connect
  clock_tree_synthesis -clk_nets early_clock {*}$branch_args
  estimate_parasitics -placement
  puts "early branch: $early_pins clock pins after $early_tap of [llength $delay_cells] delay cells"
}

# test clock tap
# With TEST_CLOCK_TAP set, the test clock branch leaves the delay chain after
# that many cells, so that in shift mode the input and spi domains follow the
# register tree, which a larger bank clock advance holds back further.
if { [info exists ::env(TEST_CLOCK_TAP)] } {
  [$test_root findITerm A] disconnect
  [$test_root findITerm A] connect [chain_net $::env(TEST_CLOCK_TAP) $delay_cells $root_net $register_net]
  puts "test clock taken after $::env(TEST_CLOCK_TAP) of [llength $delay_cells] delay cells"
}

# forwarded clock
# out_clk leaves from the root of the register tree, so that it is never later
# than the output registers' clock and keeps margin for out_ready. With
# FORWARD_CLOCK_TAP it leaves the delay chain after that many cells instead.
set forward_source $register_net
if { [info exists ::env(FORWARD_CLOCK_TAP)] } {
  set forward_source [chain_net $::env(FORWARD_CLOCK_TAP) $delay_cells $root_net $register_net]
  puts "forwarded clock taken after $::env(FORWARD_CLOCK_TAP) of [llength $delay_cells] delay cells"
}
set forward_pin [pad_pin $block out_clk c2p]
$forward_pin disconnect
set forward_net [odb::dbNet_create $block out_clock]
$forward_net setSigType CLOCK
set forward_root [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] out_clock_root]
$forward_root setLocation $root_x [expr { $root_y + 14 * $row_height }]
$forward_root setPlacementStatus PLACED
[$forward_root findITerm A] connect $forward_source
# FORWARD_CLOCK_DELAY_CELL trims the tap by one delay cell ahead of the
# branch.
set forward_delay {}
if { [info exists ::env(FORWARD_CLOCK_DELAY_CELL)] } {
  set x [expr { double($root_x) / $dbu }]
  set y [expr { double($root_y + 15 * $row_height) / $dbu }]
  set forward_delay [insert_buffer -buffer_cell $::env(FORWARD_CLOCK_DELAY_CELL) -load_pins out_clock_root/A \
    -location [list $x $y] -buffer_name forward_delay -net_name forward_delay]
}
[$forward_root findITerm X] connect $forward_net
$forward_pin connect $forward_net
global_connect
clock_tree_synthesis -clk_nets out_clock {*}$branch_args

# capture clock balance
# The rising-edge capture registers hang on the in_clk tree directly, while
# the FIFO entries come later, behind the inverter, the write clock mux and
# their clock gates. The input bus is timed against the mean of both, so a
# delay cell goes ahead of the capture registers on each of their leaves,
# with a buffer after it to keep the clock slew.
set capture_leaves [dict create]
foreach pin [get_pins $::env(CAPTURE_CLOCK_PINS)] {
  dict lappend capture_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set capture_cells {}
dict for {net pins} $capture_leaves {
  set driver [insert_buffer -buffer_cell $::env(CAPTURE_BUFFER_CELL) -load_pins $pins \
    -buffer_name capture_buffer -net_name capture_buffer]
  set driver_input [get_pins -of_objects [get_cells $driver] -filter "direction == input"]
  lappend capture_cells $driver [insert_buffer -buffer_cell $::env(CAPTURE_DELAY_CELL) \
    -load_pins [get_full_name $driver_input] -buffer_name capture_delay -net_name capture_delay]
}
puts "capture clock cells: [llength $capture_cells] for [llength [get_pins $::env(CAPTURE_CLOCK_PINS)]] registers"
detailed_placement

# useful skew
# Registers named in SKEW_CLOCK_PINS take their clock later, behind a delay
# cell and a buffer on each of their leaves, where their fan-out has the time
# that their fan-in lacks.
set skew_cells {}
if { [info exists ::env(SKEW_CLOCK_PINS)] } {
  set skew_leaves [dict create]
  foreach pin [get_pins $::env(SKEW_CLOCK_PINS)] {
    dict lappend skew_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net pins} $skew_leaves {
    set driver [insert_buffer -buffer_cell $::env(SKEW_BUFFER_CELL) -load_pins $pins \
      -buffer_name skew_buffer -net_name skew_buffer]
    set driver_input [get_pins -of_objects [get_cells $driver] -filter "direction == input"]
    lappend skew_cells $driver [insert_buffer -buffer_cell $::env(SKEW_DELAY_CELL) \
      -load_pins [get_full_name $driver_input] -buffer_name skew_delay -net_name skew_delay]
  }
  puts "useful skew cells: [llength $skew_cells] for [llength [get_pins $::env(SKEW_CLOCK_PINS)]] registers"
  detailed_placement
}

# The repairs below must keep the branches and the delay as they are.
set fixed [expr { [fix_branch $bank_root] + [fix_branch $forward_root] + [fix_branch $test_root] }]
# The early branch's nets stay open to the scan chains' lockup latches.
if { [info exists early_root] } {
  set_dont_touch [get_cells early_clock_root]
  incr fixed
}
foreach inst [concat $delay_cells $capture_cells $skew_cells $forward_delay] {
  set_dont_touch $inst
  incr fixed
}
puts "clock cells kept from repair: $fixed"
detailed_placement

# timing repair on the built tree
# Until the tree is built, the constraints hold the bank pins ahead by an
# ideal latency. It is taken off here, because the bank branch gives the
# advance now, and the repairs would otherwise count it twice.
unset_clock_latency [get_pins $::env(BANK_CLOCK_PINS)]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [clock_arrivals]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_clock.rpt
set handle [open $report w]
puts $handle "after the tree, before repair\n[clock_summary $arrivals]\ndelay cells: [llength $delay_cells]"
close $handle

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set arrivals [clock_arrivals]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $report a]
puts $handle "\nafter repair\n[clock_summary $arrivals]"
close $handle
report_clock_latency -corner slow >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
