set step $::env(FILL_TIMING_STEP)

if { $step == "extract" } {
  read_db $::env(FILL_TIMING_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # density fill as grounded special wires
  # The extractor has no floating-fill mode, so every fill box is tied to
  # ground, which bounds the total capacitance from above.
  set fill_count 0
  if { $::env(FILL_BOXES) != "" } {
    set handle [open $::env(FILL_BOXES) r]
    zlib push gunzip $handle
    gets $handle header
    set units [$block getDbUnitsPerMicron]
    if { $header != "UNITS $units" } {
      error "$::env(FILL_BOXES): header '$header' does not match $units units per um"
    }
    set fill [odb::dbNet_create $block FILL]
    $fill setSpecial
    $fill setSigType GROUND
    $fill setWildConnected
    set wire [odb::dbSWire_create $fill ROUTED]
    while { [gets $handle line] >= 0 } {
      lassign $line layer_name x1 y1 x2 y2
      if { ![info exists layers($layer_name)] } {
        set layers($layer_name) [$tech findLayer $layer_name]
        set counts($layer_name) 0
      }
      odb::dbSBox_create $wire $layers($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
      incr counts($layer_name)
      incr fill_count
    }
    close $handle
    if { $fill_count == 0 } {
      error "$::env(FILL_BOXES) holds no fill box"
    }
  }

  # extraction as at sign-off
  foreach { layer_name ohms } $::env(FILL_TIMING_VIA_OHMS) {
    [$tech findLayer $layer_name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FILL_TIMING_RULES)
  set spef $::env(FILL_TIMING_SPEF)
  write_spef $spef.nominal

  # The rules hold one model, so the slow and fast corners scale every
  # capacitance of it by their factor through the SPEF's unit line.
  foreach { corner factor } $::env(FILL_TIMING_CAP_SCALES) {
    set source [open $spef.nominal r]
    set target [open ${spef}_$corner.spef w]
    set replaced 0
    while { !$replaced && [gets $source line] >= 0 } {
      if { $line == "*C_UNIT 1 PF" } {
        set line "*C_UNIT $factor PF"
        set replaced 1
      }
      puts $target $line
    }
    if { !$replaced } {
      error "$spef.nominal: no *C_UNIT 1 PF line to scale"
    }
    fcopy $source $target
    close $source
    close $target
  }
  file delete $spef.nominal

  # capacitance per net, nominal, ground and coupling together
  set report [open $::env(FILL_TIMING_CAPS) w]
  puts $report "fill_boxes $fill_count"
  foreach layer_name [lsort [array names counts]] {
    puts $report "fill_layer $layer_name $counts($layer_name)"
  }
  set total 0.0
  set nets 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { [$net isSpecial] || $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set capacitance [$net getTotalCapacitance 0 1]
    set total [expr { $total + $capacitance }]
    incr nets
    puts $report [format "net %.4f %s" $capacitance [$net getName]]
  }
  puts $report [format "total_capacitance %.3f %d" $total $nets]
  close $report
  exit
}

# one corner, one mode
foreach library $::env(FILL_TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(FILL_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FILL_TIMING_SPEF)

set report [open $::env(FILL_TIMING_REPORT) w]
puts $report "spef $::env(FILL_TIMING_SPEF)"
puts $report [format "setup_worst %.4f" [worst_slack -max]]
puts $report [format "hold_worst %.4f" [worst_slack -min]]
puts $report [format "setup_tns %.4f" [total_negative_slack -max]]
puts $report [format "hold_tns %.4f" [total_negative_slack -min]]

# worst setup path with its launch clock, for the bad input that crowds its nets
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set endpoint [get_property $path endpoint]
puts $report "setup_path [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]"
close $report
report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {net capacitance} -digits 3 \
  > $::env(FILL_TIMING_REPORT).setup
report_checks -path_delay min -group_path_count 1 -digits 3 > $::env(FILL_TIMING_REPORT).hold

# The report gives the latency of a forwarded clock as one number, so the
# nets that feed its source are listed too.
set launch_clock [get_property $path startpoint_clock]
set handle [open $::env(FILL_TIMING_REPORT).setup a]
if { $launch_clock != "" && [get_property $launch_clock is_generated] } {
  set clock_nets {}
  foreach net [get_nets -quiet -of_objects [get_fanin -to [get_property $launch_clock sources] -flat]] {
    dict set clock_nets [get_full_name $net] 1
  }
  foreach net [dict keys $clock_nets] {
    puts $handle "launch_clock_net $net"
  }
}
close $handle
