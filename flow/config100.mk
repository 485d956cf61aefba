# 100 MHz speed grade: the 85 MHz part's flow settings, with these changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# forwarded clock
# out_clk leaves the register tree's delay chain after its second cell, ahead
# of the output registers' clock. At 10 ns the out_ready budget then keeps its
# margin, and out_data needs no hold delay.
export FORWARD_CLOCK_TAP = 2

# bank clock advance
# Repair at 10 ns left the banks' address, enable and write inputs over
# 0.7 ns to spare, and the read data of bank 4 short of it, so the banks run
# further ahead of the table unit.
export BANK_CLOCK_ADVANCE = 3.4

# useful skew
# The coder's low register waits for the range multiply and the raw bits'
# shift, and its own fan-out has over 7 ns to spare.
export SKEW_CLOCK_PINS = u_core.u_coder.s12_low*/CLK
export SKEW_DELAY_CELL = sg13g2_dlygate4sd1_1
export SKEW_BUFFER_CELL = sg13g2_buf_4

# output registers
# Each drives its pad alone, with its scan link and hold mux behind a buffer.
export OUTPUT_PAD_PINS = u_pad_out_data_*/c2p u_pad_out_valid/c2p
export OUTPUT_SIDE_BUFFER_CELL = sg13g2_buf_2

# test clock branch
# In shift mode the input and spi domains take clk from a branch of their
# own. It leaves the delay chain after two cells, so that their registers
# stay near the register tree's mean arrival, which the larger advance holds
# back by about 0.8 ns more than at 85 MHz.
export TEST_CLOCK_TAP = 2

# repair
# A repeater on a bank's read bus ended 2 fF over the 300 fF limit after
# routing, so repair keeps a tenth of every capacitance limit in hand.
export CAP_MARGIN = 10
