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

Whole sign-off runs
-------------------

The two whole sign-off runs of this layout (``runs/signoff_run.rst``) drew
the same mutants and caught 28 of 30 over all modules and 17 of 20 in
control logic. Their survivors are the four above and one more in the same
class as the switched-off BIST compare:

==============================================  ===============================================
survivor                                        outcome
==============================================  ===============================================
``guard`` stuck at 1 in the logic of            not observable at the ports: bank 2's compare
``compare_pending`` in bank 2                   never arms, and the kit's macro model never
(``rtl/sram_2048x64.sv``, line 72)              fails, so its flag stays 0 either way
==============================================  ===============================================

A bench that plants a stuck-at cell in every macro's model through
hierarchical references was written, but the sign-off command's design check
refuses a bench that reaches inside the design (``bench/inside``), so it was
taken out again before its mutant run could build. The BIST fault simulation
(``tests/bist_fault``), which replaces the macro models, now also plants a
fault in bank 2 (case ``bank2``, cell 1024 bit 31): both BIST runs read
``BIST_FAIL`` 004, as expected. That simulation is not part of the mutant
run, so the survivor stays.

Revision 2
----------

The whole sign-off run of revision 2's 85 MHz layout (the call of ``make
signoff`` started at commit 83e85d9) caught 29 of 30 mutants over all modules
and 17 of 20 in control logic. Its four survivors fall in the classes above:

==============================================  ===============================================
survivor                                        outcome
==============================================  ===============================================
``bist_enable`` stuck at 0 in bank 5, and in    not observable at the ports, as the BIST
bank 0 (``sram_2048x64.sv``, line 33)           compare switched off in one bank
``last_op`` case match stuck at 1 in the BIST   reaches only the BIST data pins of idle
controller's element logic                      macros, as the element counter's mutant above
packer ``take`` stuck at 0 in the logic of      no reachable difference, as above
``pending_zero``
==============================================  ===============================================

No pin hash or formal analysis was run on these four in revision 2.
