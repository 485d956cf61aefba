proc register_clock_pins { pattern } {
  set pins {}
  foreach pin [get_pins -quiet $pattern] {
    if { [string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "no register clock pins match $pattern"
  }
  return $pins
}

proc arrival_range { pins } {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  return [list $earliest $latest]
}

# Arrivals of the rising clock edge at the slow corner, without the derates,
# which the caller restores by reading the constraints again.
proc clock_arrivals { } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set banks [get_pins $::env(BANK_CLOCK_PINS)]
  set result [dict create]
  dict set result bank [arrival_range $banks]
  dict set result table [arrival_range [register_clock_pins $::env(TABLE_CLOCK_PINS)]]
  dict set result output [arrival_range [register_clock_pins $::env(OUTPUT_CLOCK_PINS)]]
  dict set result forward [arrival_range [get_pins $::env(FORWARD_CLOCK_PIN)]]
  lassign [dict get $result bank] bank_first bank_last
  lassign [dict get $result table] table_first table_last
  dict set result advance [expr { $table_first - $bank_last }]
  dict set result derated_advance [expr { 0.95 * $table_first - 1.05 * $bank_last }]
  return $result
}

proc clock_summary { result } {
  set lines {}
  foreach {key label} {bank "bank clock pins" table "table unit registers" output "output registers"
                       forward "forwarded clock at its pad"} {
    lassign [dict get $result $key] first last
    lappend lines [format "%-28s %7.3f %7.3f ns" $label $first $last]
  }
  lappend lines [format "%-28s %7.3f ns" "bank clock advance" [dict get $result advance]]
  lappend lines [format "%-28s %7.3f ns" "advance with derates" [dict get $result derated_advance]]
  return [join $lines \n]
}
