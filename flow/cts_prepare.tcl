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
