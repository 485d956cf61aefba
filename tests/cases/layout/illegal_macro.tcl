# turns bank 0 upside down after macro placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_bank*0*u_macro [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
  }
}
