set block [ord::get_db_block]
set db [ord::get_db]

# decap masters, widest first
set decaps {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    error "decap cell $name is not in the libraries"
  }
  lappend decaps [list [$master getWidth] $master]
}
set decaps [lsort -integer -decreasing -index 0 $decaps]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set least_sites [expr { [lindex $decaps end 0] / $site_width }]

# cells by row
array unset taken
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] } {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Every gap of at least the smallest decap gets decap cells, widest first.
# What is left over is narrower than a decap and takes plain fill later.
set placed 0
set serial 0
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set cells {}
  if { [info exists taken($y)] } {
    set cells [lsort -integer -index 0 $taken($y)]
  }
  lappend cells [list [$row_box xMax] [$row_box xMax]]
  set x [$row_box xMin]
  foreach cell $cells {
    lassign $cell left right
    set left [expr { min($left, [$row_box xMax]) }]
    if { $left - $x >= $least_sites * $site_width } {
      incr gaps
      foreach decap $decaps {
        lassign $decap width master
        while { $left - $x >= $width } {
          while { [$block findInst DECAP_[incr serial]] != "NULL" } { }
          set inst [odb::dbInst_create $block $master DECAP_$serial]
          incr placed
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr x $width
        }
      }
    }
    set x [expr { max($x, $right) }]
  }
}
global_connect
puts "decap: $placed cells in $gaps gaps of $least_sites sites or more"
check_placement -verbose
