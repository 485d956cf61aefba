set core_period 10.0
set input_period 25.0
set spi_period 100.0
set crossing_bound 10.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# forwarded output clock
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]

# input clock
create_clock -name in_clk -period $input_period [get_ports in_clk]

# spi clock
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# margins
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test straps
# test mode and scan enable are held low in functional operation, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# input bus, both edges of in_clk
set input_ports [get_ports {in_data[*] in_valid in_first}]
set_input_delay -clock in_clk -max 5.0 $input_ports
set_input_delay -clock in_clk -min 2.0 $input_ports
set_input_delay -clock in_clk -clock_fall -max 5.0 -add_delay $input_ports
set_input_delay -clock in_clk -clock_fall -min 2.0 -add_delay $input_ports

# output bus
set output_ports [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 4.7 $output_ports
set_output_delay -clock out_clk -min 0.0 $output_ports
set_input_delay -clock out_clk -max 4.7 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# spi
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# scan ports
set tester_budget [expr {0.4 * $core_period}]
set_input_delay -clock clk -max $tester_budget [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers and the spi registers, so it gets a bound to them in place of a budget. Its test-mode branch ends at the bypass muxes, which this mode holds on the synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n]

# input fifo crossings
# gray pointers, drop counts and fifo words cross between the input and core clocks. The bound keeps the bits of a pointer within one core period of each other and lets a word settle before its pointer is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# spi crossings
# the write toggle crosses to the core clock through a synchronizer, with its address and data held. Status snapshots are held while the spi clock reads them. The bound keeps each crossing within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# spi_cs_n also reaches the synchronizer of the status snapshot. Its bound counts from its latest change, 45 ns after the spi clock edge.
set_max_delay [expr {45.0 + $crossing_bound}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# bank clock branch
# The bank clocks arrive ahead of the table unit's registers by the advance
# that the flow's BANK_CLOCK_ADVANCE sets and the tree builder meets. Until the
# tree is built that branch is ideal, so the same advance is stated here; the
# propagated clock replaces it afterwards.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set bank_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
  set_clock_latency [expr {-$::env(BANK_CLOCK_ADVANCE)}] \
    [get_pins -of_objects $bank_macros -filter "name == A_CLK || name == A_BIST_CLK"]
}
