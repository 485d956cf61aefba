Scan insertion and the shift simulation
=======================================

The flow swaps every flop for its scan twin after the floorplan
(``flow/scan_replace.tcl``) and stitches three chains by location after global
placement (``flow/scan_stitch.tcl``). On the netlist of 4,563 registers that
was placed in ``runs/netlist_placement.rst``, 4,558 ``sg13g2_dfrbpq_1`` became
``sg13g2_sdfrbpq_1`` and 5 ``sg13g2_dfrbpq_2`` became ``sg13g2_sdfrbpq_2``.

=======================  =====
clock domain             flops
=======================  =====
clk                      3,846
in_clk, rising edge         20
in_clk, inverted           597
spi_sclk                   100
=======================  =====

The chains hold exactly 1,521 flops each. They are ordered by domain, then in
a serpentine over 100 um strips. Three lockup latches (``sg13g2_dllrq_1``)
sit where chain 0 passes from in_clk to spi_sclk, from spi_sclk to the
inverted in_clk, and from the inverted in_clk to clk. Every synchronizer's
first stage is followed by its own second stage, so no chain ends on one.
``scan_out`` is the last flop's Q gated by ``scan_en``, so that the pad stays
low outside shift, as in the RTL.

The shift simulation (``scripts/scan_shift_sim.py``, netlist written from the
placed database, cells from Liberty, ``test_mode`` and ``scan_en`` high,
20 MHz) shifted 2,033 bits through each chain with no error, and the first bit
of each chain came out after exactly 1,521 shifts. With one link of chain 1
cut, the same simulation reported 260 wrong bits and SCAN FAIL.

The four-state reset check (``scripts/reset_xcheck.py``) found no unknown
control output after a 100 ns reset on the RTL, the synthesized netlist and
the placed, stitched netlist. With the reset of ``out_valid`` removed it
reported 399 unknowns on both.

Not checked: shift-mode timing after a clock tree, and hold on the shift
paths, which the flow does not repair while ``scan_en`` is held by case
analysis in the functional constraints.
