# slack at the registers that the change feeds, one corner a session
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

set handle [open $::env(PATHS_REPORT) w]
puts $handle "corner $::env(PATHS_CORNER), parasitics $::env(PATHS_SPEF)"
foreach name {eco_output_busy eco_read_shift_0_d eco_read_shift_10_d} {
  set pin [get_pins -of_objects [get_nets $name] -filter "direction==input"]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if { $path == "" } {
      error "no $delay path to [get_full_name $pin]"
    }
    puts $handle [format "%-4s %-48s %8.3f ns from %s" [expr { $delay == "max" ? "setup" : "hold" }] \
      [get_full_name $pin] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $handle
