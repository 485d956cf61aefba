foreach library $::env(SPI_RACE_LIBS) {
  read_liberty $library
}
read_db $::env(SPI_RACE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SPI_RACE_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPI_RACE_SPEF)

# endpoint groups
set source [get_ports $::env(SPI_RACE_SOURCE)]
set all_ends {}
foreach { group patterns } $::env(SPI_RACE_GROUPS) {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if { [llength $found] == 0 } {
      error "endpoint pattern $pattern of group $group matches nothing"
    }
    lappend pins {*}$found
  }
  dict set group_pins $group $pins
  lappend all_ends {*}$pins
}

set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

# Preset and clear arcs are left out of timing by default. The count without
# them shows what the clear arcs add.
set closed_paths [find_timing_paths -path_delay min -from $source -to $all_ends -group_path_count 10000 \
  -endpoint_path_count 1]
if { $::env(SPI_RACE_CLEAR_ARCS) } {
  set sta_preset_clear_arcs_enabled 1
}

set report [open $::env(SPI_RACE_REPORT) w]
puts $report "source $::env(SPI_RACE_SOURCE)"
puts $report "spef $::env(SPI_RACE_SPEF)"
puts $report "sdc $::env(SPI_RACE_SDC) $::env(SPI_RACE_FUNC_SDC)"
puts $report "clear_arcs $::env(SPI_RACE_CLEAR_ARCS)"
puts $report "paths_without_clear_arcs [llength $closed_paths]"
set path_file $::env(SPI_RACE_REPORT).paths
file delete $path_file

dict for { group pins } $group_pins {
  set paths [find_timing_paths -path_delay min -from $source -to $pins -group_path_count 10000 \
    -endpoint_path_count 1 -sort_by_slack]
  set reached {}
  set through_clear 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set reached $endpoint 1
    set clear_pin none
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { [dict exists $async_pins $name] } {
        set clear_pin $name
      }
    }
    if { $clear_pin != "none" } {
      incr through_clear
    }
    puts $report [format "endpoint %s %.4f %s %s" $group [get_property $path slack] $endpoint $clear_pin]
  }
  foreach pin $pins {
    if { ![dict exists $reached [get_full_name $pin]] } {
      puts $report "unreached $group [get_full_name $pin]"
    }
  }
  puts $report "group $group pins [llength $pins] reached [llength $paths] through_clear $through_clear"

  # worst path in full, with the clear pin in it
  if { [llength $paths] > 0 } {
    set worst [get_property [lindex $paths 0] endpoint]
    puts $report "worst $group [get_full_name $worst]"
    report_checks -path_delay min -from $source -to $worst -format full_clock_expanded \
      -fields {input_pin slew capacitance} -digits 3 >> $path_file
  }
}
close $report
