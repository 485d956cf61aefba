lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top cuanza_chip
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir/reports $out_dir/equiv/in

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells that only the rtl places, and those that the platform bars
set_dont_use {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one module per unit, so that the netlist names each cell after its unit
set_keep_hierarchy {
    reset_control input_fifo frame_control line_buffer predictor table_unit selector residual
    context_model range_coder packer output_fifo output_stage spi_slave register_file bist_controller
}

set_thread_count 4
read_rtl -top $top $rtl_files
link_design $top
read_sdc $sdc_file

# kept clock gates
# a gate that is always enabled in some mode would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out_dir/equiv/in/stages

report_results > $out_dir/reports/results.txt
report_checks -path_count 20 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 5 > $out_dir/reports/paths.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/design_rules.txt

write_reference -findings $out_dir/equiv/in/reference.findings $out_dir/equiv/in/reference.v
write_netlist -flat -paths $out_dir/$top.v
