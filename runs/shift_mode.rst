Shift-mode timing
=================

The first routed layout missed hold by 3.37 ns and reset removal by 2.58 ns
in shift mode, because the flow held ``scan_en`` and ``test_mode`` by case
analysis and repaired nothing against the scan clock. In shift mode the
tester drives every input against the ``clk`` pin with no hold time, while
the registers' clock arrives 4 to 4.7 ns after that pin at the slow corner.

Five layouts were made from the same netlist, each taken from placement
through detailed routing in ``build/pnr`` on eight threads (about three
minutes each), and read by ``signoff run --only
slack,clocks,electrical,constrained`` with its own output folder.

Runs
----

======  =====================================================  ==========================================
layout  change                                                 result
======  =====================================================  ==========================================
t1      shift-mode hold repair after the tree, in a session    removal met. Hold -3.61 ns, ``in_data[11]``
        of its own; seven delay cells after the ``rst_n``      to ``rise_data[11]``, 92 endpoints.
        pad; ``out_ready`` against ``out_clk``; input strip    Port skew of ``in_clk`` 0.80 ns (0.75)
        and spare cells
t2      test inputs of the clock muxes on their own branch     hold -0.20 ns, one endpoint. Port skew
        from the ``clk`` pad; input bus keeps its              0.89 ns; 25 registers without a clock in
        functional window in the shift repair                  shift mode
t3      test clock pin of the tree builder's clone of the      hold -2.71 ns, ``scan_in[0]`` to
        SPI clock mux; delay cell before the capture           ``rise_data[12]/SCD``, 26 endpoints
        registers' clock; hold margin 0.3 ns
t4      chains start with the core clock's domain              hold met; clock slew 202 ps at the capture
                                                               registers (150 ps)
t5      buffer after the capture registers' delay cell         every item met
======  =====================================================  ==========================================

Causes
------

In t1 the shift repair put up to 15 ns of delay cells on the input bus, whose
functional window is half an ``in_clk`` period less the 5 ns budget. The
functional repair at global routing then found::

  0 | ... | -3.995 | -94.3 | 28 | u_core.u_input.u_entry\[14\].stored\[26\]$_DFF_PN0_/D

and removed 46 buffers, most of them the new hold cells. The shift session
now gives the input bus and the scan inputs maximum input delays that leave
them their functional windows, so that hold repair stops there.

The test clock of the input and SPI domains came through the register tree,
behind the three delay cells that hold it back for the bank clock advance,
which put 4.5 ns of latency before the input registers in shift mode. Their
own branch from the pad brought it to about 2.6 ns.

The tree builder had cloned the SPI clock mux while its test input was off
the tree, and the clone's input stayed open::

  fail clock/shift: 25 register clock pins have no clock: scan_lockup_0_1/GATE_N,
       u_core.u_spi.write_address[0]$_DFF_PN0_/CLK, ...

The chains were cut from a sequence that began with the smallest domain, so
chain 0 started at an input register. The functional mode bounds that path
from ``scan_in[0]`` as a clock crossing of 10 ns, which with the 4.7 ns port
budget left too little room for the delay that shift mode needs. Ordering the
domains from the largest puts a core register first on every chain.

Results
-------

Sign-off timing on t5, worst slack in ns (``build/signoff-t5``):

==========  ============  ===========  ============  ===========
mode        setup, slow   hold, slow   setup, fast   hold, fast
==========  ============  ===========  ============  ===========
func        +0.716        +0.553       +4.125        +0.149
bist        +0.716        +0.553       +4.125        +0.149
shift       +17.328       +0.612       +23.192       +0.189
==========  ============  ===========  ============  ===========

======================================  =================  =================
figure                                  first layout       t5
======================================  =================  =================
setup, worst over modes and corners     +0.858             +0.716
hold, worst over modes and corners      -3.368             +0.149
reset removal in shift mode             -2.580             met
port skew, worst (``in_clk``: 0.75)     0.64               0.95, within
clock slew at typical (limit 150 ps)    53 ps              64 ps
shift hold cells                        0                  5,460
reset delay cells                       0                  7
======================================  =================  =================

The shift repair runs on estimated wires: with a margin of 0.1 ns one path
came out 0.20 ns short after routing (t2), so the margin was raised to
0.3 ns. At that margin the repair finds 6,622 endpoints, most of them scan
links with a little hold slack, and inserts 5,460 delay cells (417 at
0.1 ns). Going back to 0.1 ns now that the chains no longer start at an
input register would save most of them; that run was not made.

Repair at its cause
-------------------

The t5 layout carried 5,460 shift-mode delay cells. The scan-link hold paths
of its clock tree, before the shift repair, were read at the fast corner on
placement estimates (4,838 links, one worst path each)::

  0.077 slack, skew 0.308, reconvergence -0.204, data 0.137 ns
    u_core.u_model.g_context[3].stored[82]$_DFF_PN1_ -> u_core.u_model.g_context[0].stored[100]$_DFF_PN1_

======================  ======  ==================  ==============  ==========  =========
links                   count   slack under 0.3 ns  median skew     median      median
                                                    left after      link delay  slack
                                                    reconvergence
======================  ======  ==================  ==============  ==========  =========
on one leaf buffer      1,275   1,218               0.000 ns        0.157 ns    0.203 ns
on two leaf buffers     3,563   3,516               0.045 ns        0.150 ns    0.154 ns
======================  ======  ==================  ==============  ==========  =========

No link missed hold (the worst had +0.077 ns). A link's delay is the flop's
clock-to-output time and a short wire, 0.15 ns, and the skew between two
leaves, after the shared part of the tree is credited back, is 0.05 ns at
the median and up to 0.10 ns where the two flops hang below different clock
gates. The 0.3 ns margin therefore asked almost every link for delay, and so
did every functional path with less than 0.3 ns in shift mode, because the
flops' D-pin hold checks hold whatever the scan enable.

The margin of 0.3 ns had been set against the error of the estimates. Held
against the routed layout's extraction (sign-off's fast parasitics of t5),
the estimate of a scan link's hold slack was off by -0.007 ns at the median,
-0.028 ns at the 5th and -0.064 ns at the 1st percentile, and by -0.092 ns at
worst among the links that the repair had worked on, so 0.1 ns covers it.

Three changes followed:

- Once the tree is built, each domain's run of a chain is ordered again by
  the tree (``flow/scan_reorder.tcl``): the flops of one leaf follow each
  other and the leaves follow the branches. Links on one leaf rose from 1,275
  to 4,052 of 4,835, and links under 0.1 ns fell from 143 to 6.
- The shift repair runs at 0.1 ns.
- The cells that the shift repair inserts are kept from the later functional
  repairs. Without that, the global route stage's sizing took them down
  (470 cells resized, 37 down) and shift hold failed by 1.37 ns at the slow
  corner on the input bus (``in_valid`` to ``u_entry[7].stored[35]``), which
  the shift repair had padded within its functional window.

What the shift repair still inserts lies on the input bus and the FIFO's
write side, whose D-pin paths from the pins and from the capture registers
need about 1.4 ns in shift mode (288 of the 410 endpoints are FIFO entries),
and on a few links between leaves.

A routed ECO stage follows detailed routing (``tools/routed_eco.tcl``): it
times shift and functional mode on the extracted wires at the fast corner
and repairs hold only where it misses. On this layout it found nothing to
repair (hold +0.048 ns in both modes). Tried on an earlier layout with its
target raised to 0.1 ns in functional mode, it inserted 99 cells and took
hold from +0.073 to +0.101 ns.

======================================  ===============  ===============
figure                                  t5               flow of 4763910
======================================  ===============  ===============
shift-mode delay cells                  5,460            547
reset delay cells                       7                6
scan links on one leaf buffer           1,275            4,052
utilization, plan's formula             54.2%            53.4%
power, workload                         132.5 mW         132.0 mW
hold, func, fast                        +0.149 ns        +0.047 ns
hold, shift, fast                       +0.189 ns        +0.047 ns
hold, bist, fast                        +0.149 ns        +0.047 ns
hold, shift, slow                       +0.612 ns        +0.230 ns
setup, func, slow                       +0.716 ns        +0.339 ns
======================================  ===============  ===============

The figures of the new flow are from the whole sign-off run on record, on the
layout of commit ebe9d0b (``runs/signoff_run.rst``). Functional hold at the
fast corner now has +0.047 ns, at the line buffers' address inputs, where the
functional repair at global routing aims for 0.1 ns on estimated wires. The
worst setup path is now the input bus (``in_valid`` to ``rise_valid``),
whose delay cells for shift mode sit on its functional path.
