lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows out of the monitor keep-out
# cut_rows leaves rows under placement blockages, and their Metal1 rails would
# then run into the keep-out.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
         [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set left_sites [expr { ([$box xMin] - $x) / $step }]
    set right_x [expr { $x + int(ceil(double([$box xMax] - $x) / $step)) * $step }]
    set right_sites [expr { ([$row_box xMax] - $right_x) / $step }]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
    }
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $step
    }
  }
}
