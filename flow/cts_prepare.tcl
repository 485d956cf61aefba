# bank clocks off the main tree
# The banks get their own branch after the tree is built, so that their clock
# pins can run ahead of the table unit's registers. The tree builder would
# otherwise balance them against the registers.
set block [ord::get_db_block]
set bank_pins 0
foreach inst [$block getInsts] {
  if { ![string match $::env(BANK_MASTER) [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    incr bank_pins
  }
}
if { $bank_pins != 16 } {
  error "expected 16 bank clock pins, found $bank_pins"
}
puts "bank clock pins taken off the tree: $bank_pins"

# test clock pins off the main tree
# In test mode the clock muxes pass clk to the input and spi domains. They
# get their own branch from the pad too, so that those domains are not held
# back by the delay cells of the register tree, which the tester's inputs
# could not meet.
set test_pins 0
foreach name $::env(TEST_CLOCK_PINS) {
  lassign [split $name /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    error "no instance $inst_name for test clock pin $name"
  }
  [$inst findITerm $pin_name] disconnect
  incr test_pins
}
puts "test clock pins taken off the tree: $test_pins"
