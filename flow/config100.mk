# 100 MHz speed grade: the 85 MHz part's flow settings, with these changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# forwarded clock
# out_clk leaves the register tree's delay chain after its second cell and a
# delay cell of about 0.45 ns, ahead of the output registers' clock. At 10 ns
# the out_ready budget then keeps its margin, out_data keeps its own with the
# metal fill's capacitance, and needs no hold delay.
export FORWARD_CLOCK_TAP = 2
export FORWARD_CLOCK_DELAY_CELL = sg13g2_dlygate4sd2_1

# bank clock advance
# Repair at 10 ns left the banks' address, enable and write inputs over
# 0.7 ns to spare, and the read data of bank 4 short of it, so the banks run
# further ahead of the table unit.
export BANK_CLOCK_ADVANCE = 3.4

# useful skew
# The coder's low register waits for the range multiply and the raw bits'
# shift, and its own fan-out has over 7 ns to spare. The table's candidate
# registers wait for the bank reads, which lost 0.2 ns more than the bank
# inputs to the metal fill, and their fan-out into the selector has 0.7 ns.
export SKEW_CLOCK_PINS = u_core.u_coder.s12_low*/CLK u_core.u_table.candidate*/CLK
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

# repair margin
# Repair aims 0.4 ns above every setup check from the tree on. With 0.2 ns,
# two layouts that differed only in the forwarded clock's delay cell left
# their bank inputs between -0.03 and +0.80 ns, by where repair stopped.
ifeq ($(ROUTE_STAGES),1)
export SETUP_SLACK_MARGIN = 0.4
endif

# early branch
# The bank inputs come from the write buffer's slots and the predictor's key,
# and with the metal fill they missed by 0.45 ns where the bank reads kept
# +0.08 ns. These registers, and the line buffers that feed the key, take
# their clock two delay cells before the end of the chain. Their own inputs
# have over 3 ns to spare.
export EARLY_CLOCK_PINS = u_core.u_table.u_write_buffer.u_slot*.u_gate.u_cell/CLK \
  u_core.u_table.u_write_buffer.slot_valid*/CLK u_core.u_pred.s3_*/CLK \
  u_core.u_line.u_buffer*.u_sram.u_macro/A_CLK u_core.u_line.u_buffer*.u_sram.u_macro/A_BIST_CLK
export EARLY_CLOCK_LEAD = 2

# lockup latches
# Each takes its place beside the driver of its clock leaf. Left where the
# chains were first stitched, one sat 2.9 mm from its leaf on the early
# branch.
export LOCKUP_BESIDE_LEAF = 1
