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
