Bank clock advance and the forwarded clock
==========================================

The placed netlist reads a bank at 9.46 ns of clock to output at the slow
corner, so the bank read paths into the table unit close only when the bank
clocks arrive ahead of the table unit's registers. The tree builder balances
every sink it sees and ignores clock latencies set on pins, so the advance is
built around it.

Before the tree is built, the sixteen clock pins of the eight banks are taken
off the clock net. The tree is then built for the registers, the clock gates,
the two line buffers and the clock muxes, with at most eight loads on a
buffer. After it, a buffer at the clock pad drives a branch of its own to the
banks, which the tree builder balances to within 10 ps, and delay cells go
between the pad and the root of the register tree until the bank pins lead
the table unit's registers by the planned 2.5 ns. The branches and the delay
cells are kept out of the later repairs.

The first cut stopped 0.05 ns short of the target and settled at 2.42 ns
after legalization. The loop now legalizes each delay cell before it measures
and adds delay until the target is reached, which took three
``sg13g2_dlygate4sd3_1`` on the final placement.

Arrivals of the rising edge at the slow corner, without derates (minimum and
maximum over each group):

============================  ==================  ==================
group                         after the tree      routed, extracted
============================  ==================  ==================
bank clock pins               1.709 to 1.736 ns   1.369 to 1.405 ns
table unit registers          4.423 to 4.557 ns   4.109 to 4.276 ns
output registers              4.421 to 4.564 ns   4.080 to 4.250 ns
``out_clk`` pad input         3.343 ns            3.017 ns
advance                       2.686 ns            2.704 ns
advance, 5% derates, no CRPR  2.378 ns            2.429 ns
============================  ==================  ==================

The advance is the earliest table unit register less the latest bank pin.
With the derates applied the other way on both unshared branches and no
credit for the common pad, it stays above the 2.3 ns minimum.

The tree builder put the ``out_clk`` pad on a leaf beside the output
registers, like any other sink. The ``out_ready`` input delay then counted
from that late edge plus 4.1 ns of output pad into 10 pF, and the hold muxes
in front of the output registers missed setup::

  out_ready (input port clocked by out_clk)
  u_core.u_out.out_data[14]$_DFFE_PN0P_/D   slack -2.311 (VIOLATED)

The pad input is now driven by its own branch from the root of the register
tree, behind the delay cells, so the forwarded clock is never later than the
output registers' clock and leaves about 1.1 ns earlier.

==========================================  ===========  ============
figure (slow corner)                        stock tree   own branches
==========================================  ===========  ============
setup WNS, global route, estimated wires    -0.42 ns     +0.737 ns
``out_ready`` to output registers, tree     -2.311 ns    +0.229 ns
``out_ready`` to output registers, routed   not routed   +0.782 ns
==========================================  ===========  ============

The stock tree figures are those of the run recorded under netlist
placement and of a trial tree on the placement of that time. After the tree,
repair aims at 0.2 ns of setup margin on estimated wires.

The advance was measured with the functional constraints only. The shift and
BIST modes use the same tree and were not timed here.
