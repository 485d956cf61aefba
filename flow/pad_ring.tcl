proc pad_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "Port $name has no pad: it is missing from the netlist."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] && [[$iterm getMTerm] getName] == "pad" } {
      return $inst
    }
  }
  error "Port $name is not wired to a pad."
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# supply pads by kind, those named after the side first, then in name order
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {kind master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  set supply_pads($kind) [lsort -dictionary $names]
}

# pad sites
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads are spread evenly along the core, so that each one faces a straight
# part of the core ring and none its corners. The north side ends at the west
# edge of the monitor corner, which the analog group fills later.
set core [$block getCoreArea]
set pad_width 80.0

foreach side {WEST EAST SOUTH NORTH} {
  set entries $::env(IO_${side}_PINS)
  if { $side in {WEST EAST} } {
    set span_start [expr { double([$core yMin]) / $dbu }]
    set end [expr { double([$core yMax]) / $dbu }]
  } else {
    set span_start [expr { double([$core xMin]) / $dbu }]
    set end [expr { double([$core xMax]) / $dbu }]
  }
  if { $side == "NORTH" } {
    set end [expr { $end - $::env(MONITOR_KEEPOUT) }]
  }
  set pitch [expr { ($end - $span_start) / [llength $entries] }]
  if { $pitch < $pad_width } {
    error "Side $side holds [llength $entries] pads in [expr { $end - $span_start }] um."
  }
  set index 0
  foreach entry $entries {
    if { [info exists supply_pads($entry)] } {
      set choice [lsearch -glob $supply_pads($entry) "*_[string tolower $side]_*"]
      if { $choice < 0 } {
        set choice 0
      }
      set name [lindex $supply_pads($entry) $choice]
      if { $name == "" } {
        error "No $entry pad is left for side $side."
      }
      set supply_pads($entry) [lreplace $supply_pads($entry) $choice $choice]
    } else {
      set name [[pad_of_port $block $entry] getName]
    }
    set location [expr { $span_start + ($index + 0.5) * $pitch - $pad_width / 2 }]
    place_pad -row IO_$side -location [format %.3f $location] $name
    incr index
  }
}

foreach {kind master} $supply_masters {
  if { [llength $supply_pads($kind)] > 0 } {
    error "$kind pads left without a side: $supply_pads($kind)"
  }
}

# corners, fill and bond pads
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fill
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 -$::env(IO_BONDPAD_SIZE)" $pads
place_io_terminals */pad

# one pin a port
# The terminals come from both the pad cell's pin and the bond pad. The
# router's checker takes one pin a signal port (DRT-0302), so the bond pad
# stays. The supply ports keep a pin on every pad, where the supply enters.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set largest ""
  set largest_area 0
  foreach bpin [$bterm getBPins] {
    set area 0
    foreach box [$bpin getBoxes] {
      set area [expr { $area + double([$box getDX]) * [$box getDY] }]
    }
    if { $area > $largest_area } {
      set largest $bpin
      set largest_area $area
    }
  }
  foreach bpin [$bterm getBPins] {
    if { $bpin != $largest } {
      odb::dbBPin_destroy $bpin
    }
  }
}
remove_io_rows
