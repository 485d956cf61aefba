set shift_period 50.0

# scan clock
create_clock -name clk -period $shift_period [get_ports clk]

# forwarded output clock
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]

# margins
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test straps
# test mode puts clk on every domain through the clock muxes and opens the clock gates. scan_en is left free: the tester
# lowers it for a capture and raises it again within its budget, so its paths to the scan flops are timed like the
# other tester inputs, and both the shift and the functional path of each flop are timed.
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# input bus and spi
# The tester holds the input bus, spi_mosi and spi_cs_n (high) still while it
# shifts, so they and the registers that they write carry no shift-mode
# timing, and the shift hold repair leaves their functional paths alone.
set_case_analysis 0 [get_ports {in_data[*] in_valid in_first spi_mosi}]
set_case_analysis 1 [get_ports spi_cs_n]

# tester
set tester_budget [expr {0.4 * $shift_period}]
set tester_inputs [get_ports {rst_n scan_en scan_in[*]}]
set tester_outputs [get_ports {out_data[*] out_valid spi_miso scan_out[*]}]
set_input_delay -clock clk -max $tester_budget $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max $tester_budget $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# out_ready is launched by the receiver on the forwarded clock, in this mode as in the functional one
set_input_delay -clock out_clk -max $tester_budget [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]
