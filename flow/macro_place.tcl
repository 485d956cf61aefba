proc macro_index { inst pattern } {
  if { ![regexp "${pattern}\\D*(\\d+)" [$inst getName] -> index] } {
    error "Cannot read the $pattern index of [$inst getName]."
  }
  return $index
}

proc snap { value step direction } {
  set count [expr { $value / $step }]
  set count [expr { $direction == "up" ? ceil($count - 1e-6) : floor($count + 1e-6) }]
  return [expr { $count * $step }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# macros by master
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_1P_2048x64_* $master] } {
    set bank([macro_index $inst u_bank]) $inst
  } elseif { [string match RM_IHPSG13_1P_1024x16_* $master] } {
    set buffer([macro_index $inst u_buffer]) $inst
  } elseif { [[$inst getMaster] isBlock] } {
    error "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
if { [lsort -integer [array names bank]] != {0 1 2 3 4 5 6 7} || [lsort -integer [array names buffer]] != {0 1} } {
  error "Expected banks 0 to 7 and line buffers 0 and 1, found banks [array names bank], buffers [array names buffer]."
}
set bank_master [$bank(0) getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set buffer_master [$buffer(0) getMaster]
set buffer_height [expr { double([$buffer_master getHeight]) / $dbu }]

# Banks keep the poly direction and the left-to-right order of the kit's
# layout, so they are placed R0 (pins on the lower edge) or MX (pins on the
# upper edge) only.
set row_gap $::env(MACRO_ROW_GAP)
set stack_gap $::env(MACRO_STACK_GAP)
set north_y [snap [expr { $core_height - $bank_height }] $row_height down]
for { set i 0 } { $i < 3 } { incr i } {
  set x [snap [expr { $i * ($bank_width + $row_gap) }] $site_width up]
  set place($bank($i)) [list $x $north_y R0]
  set place($bank([expr { $i + 5 }])) [list $x 0 MX]
}

# east pair, around the channel towards the output pads
set east_x [snap [expr { $core_width - $bank_width }] $site_width down]
set upper_y [snap [expr { $north_y - $stack_gap - $bank_height }] $row_height down]
set lower_y [snap [expr { $bank_height + $stack_gap }] $row_height up]
set place($bank(3)) [list $east_x $upper_y R0]
set place($bank(4)) [list $east_x $lower_y MX]

# line buffers in the west middle, pins facing each other across the predictor
set middle [expr { ($lower_y + $bank_height + $upper_y) / 2 }]
set buffer_x [snap $::env(LINE_BUFFER_WEST) $site_width up]
set place($buffer(0)) [list $buffer_x [snap [expr { $middle + $stack_gap / 2 }] $row_height up] R0]
set place($buffer(1)) [list $buffer_x [snap [expr { $middle - $stack_gap / 2 - $buffer_height }] $row_height down] MX]

foreach inst [array names place] {
  lassign $place($inst) x y orient
  set x [expr { $core_x + $x }]
  set y [expr { $core_y + $y }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-50s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
