foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
source [file join [file dirname [info script]] .. .. .. flow spare_cells.tcl]
