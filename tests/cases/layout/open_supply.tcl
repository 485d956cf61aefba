# removes the stripes and vias of the macro grid over line buffer 1, so that
# its supply pins reach no part of the grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match *u_buffer*1*u_macro [$inst getName]] } {
    set box [$inst getBBox]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
           [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
