# leaves the VSS! pin of line buffer 1 open before global placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_buffer*1*u_macro [$inst getName]] } {
    [$inst findITerm VSS!] disconnect
  }
}
