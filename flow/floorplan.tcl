set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# monitor keep-out
# Cells and signal wires stay out of the north-east corner of the core. The
# routing obstructions stop at Metal5, so the TopMetal1 and TopMetal2 straps of
# the grid still cross it.
set core [$block getCoreArea]
set side [expr { round($::env(MONITOR_KEEPOUT) * $dbu) }]
set x1 [expr { [$core xMax] - $side }]
set y1 [expr { [$core yMax] - $side }]
set x2 [$core xMax]
set y2 [$core yMax]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# scan flops
source [file join [file dirname [info script]] scan_replace.tcl]

# input capture region
# The in_clk domain goes into a strip along the west edge of the core, beside
# its pads, so that the capture paths and its clock tree stay local. Its
# members are found from the clock mux through the clock gates, the write
# clock mux and the inverter to every register they clock.
proc clock_members { net } {
  set members {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*df* $master] } {
      if { [[$iterm getMTerm] getName] == "CLK" } {
        lappend members $inst
      }
      continue
    }
    if { [[$inst getMaster] isPad] } {
      continue
    }
    lappend members $inst
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend members {*}[clock_members [$output getNet]]
      }
    }
  }
  return $members
}

set clock_mux [$block findInst $::env(INPUT_CLOCK_MUX)]
if { $clock_mux == "NULL" } {
  error "no input clock mux $::env(INPUT_CLOCK_MUX)"
}
set members [lsort -unique [list $clock_mux {*}[clock_members [[$clock_mux findITerm X] getNet]]]]
lassign $::env(INPUT_REGION) region_x1 region_y1 region_x2 region_y2
set region [odb::dbRegion_create $block input_capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { [$core xMin] + round($region_x1 * $dbu) }] [expr { [$core yMin] + round($region_y1 * $dbu) }] \
  [expr { [$core xMin] + round($region_x2 * $dbu) }] [expr { [$core yMin] + round($region_y2 * $dbu) }]
set group [odb::dbGroup_create $region input_capture]
set member_area 0.0
foreach inst $members {
  $group addInst $inst
  set member_area [expr { $member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu }]
}
set region_area [expr { ($region_x2 - $region_x1) * ($region_y2 - $region_y1) }]
puts [format "input capture region: %d cells, %.0f um2 in %.0f um2" [llength $members] $member_area $region_area]
if { $member_area > 0.5 * $region_area } {
  error "input capture region is too small for its [llength $members] cells"
}
