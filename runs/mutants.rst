Mutants and the survivors' tests
================================

The first mutant run (``signoff run --only mutants``, seed as drawn by the
command) caught 26 of 30 mutants over all modules and 18 of 20 in control
logic, which passed the bars but left six survivors. Each got a look and,
where the ports can show it, a better test.

=========================================  =========================================================
survivor                                   outcome
=========================================  =========================================================
test-mode reset of the SPI shift register  caught: both ``+test=resets`` runs now enter test mode,
inverted                                   read ``ID`` with the shift register clocked by ``clk``,
                                           and check which DDR edges capture
test-mode input of the in_clk clock mux    caught by the same test-mode phase (``DISCARD_COUNT``
inverted                                   reads 12 where 0 is expected)
BIST compare switched off in one bank      not observable: the kit's macro model never fails, so
(three draws)                              every BIST read returns what the run wrote and the flag
                                           stays 0 with or without the compare. The BIST fault
                                           simulation, which may replace the macro model, covers it
packer ``take`` stuck at 0 in the logic    no reachable difference: it differs only on a frame's
of ``pending_zero``                        first word, where a carry can never arrive
=========================================  =========================================================

After the bench change the same command caught 28 of 30 over all modules and
17 of 20 in control logic. The control draw moved by one because the RTL
change that gave every case a default item (commit ab939fa) added a mutant
on the BIST controller's element counter between runs, whose only effect is on
the BIST data pins of idle macros. The remaining survivors were each checked
with a hash of every change at the pins (``out_valid``, ``out_data``,
``spi_miso``, ``scan_out``) over all twelve runs, which was identical to the
unmutated design's. The formal analysis of the packer survivor timed out, so
its claim rests on the argument above, not on a proof.
