# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour, so the
# ring pair and the strap pairs are spaced at least that far apart. Most of the
# drop lies in the Metal1 rails between straps, so the TopMetal1 straps are
# dense.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 6.0 -spacings 5.0 -core_offsets 2.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 50.0 -offset 12.5 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
# Each strap meets every row rail with a via stack down to Metal1. Stacks as
# wide as the 6 um strap closed the vertical tracks of Metal2 and Metal4 under
# it, every 25 um, and global routing ran over there in the table unit. Two
# columns of cuts carry the rail current many times over and leave most tracks.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2 -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 only. Metal5 stripes
# cross them at a pitch that puts a VDD stripe over the 38.8 um VDD! pin at
# the pin edge of every bank, whichever way up it is placed.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
