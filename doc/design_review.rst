Cuanza-HLC design review
========================

The plan was reviewed against concrete failing cases before design work
began, and a second review of the specification found four more. Every case
below is fixed in the specification. High marks lost or wrong data or a
missed limit, and medium marks a fault confined to a rarer sequence of
requests or a margin that would have been too thin.

Design review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A flat previous band gives one key, so one bank is read in every
       cycle. Its updates never drain, the four-entry write buffer is full
       after four samples and the rate halves. The input FIFO then overflows
       after about 80 columns.
     - high
     - An update to an address that the buffer holds overwrites that entry.
       A stalled stage 3 issues no read, and the update enters the buffer at
       the end of stage 5.
     - ``+test=table_keys`` (cases ``flat_band`` and ``bank_cycle``, no
       drop, words equal to the model's)
   * - L2
     - ``spi_sclk`` runs only during a transfer, so a reset synchronizer on
       it releases at the second edge and the first two bits of the first
       access are lost. ``in_clk`` does the same if the FPGA starts it with
       the first line.
     - high
     - The SPI shift register is reset asynchronously by ``rst_n`` low or
       ``spi_cs_n`` high. After ``rst_n``, 4 idle ``in_clk`` edges and
       100 ns of ``spi_cs_n`` high are required.
     - ``+test=resets`` (an SPI access and the first samples at the first
       allowed moment after each reset)
   * - L3
     - With ``out_ready`` registered and a two-cycle stop, a receiver that
       follows ordinary valid and ready loses the two words sent after ready
       falls, and the frame cannot be decoded.
     - high
     - ``out_ready`` is a same-edge ready. It drives only the select of a
       hold mux in front of each output register beside the east pads
       (about 0.8 ns of slack).
     - ``+test=backpressure`` (ready falling after every word, toggling and
       random, checked word by word), and setup from ``out_ready`` to the
       output registers at the slow corner: +0.782 ns on the first routed
       layout (First routed, filled and sealed layout, section Results). On
       the released layout no setup path has less than +0.339 ns (Whole
       sign-off runs, section Release 1.0)
   * - L4
     - A BIST start during traffic, or the last March read, accesses a macro
       in the cycle before or after ``A_BIST_EN`` changes. The macro model
       does not flag this, so simulation passes.
     - medium
     - BIST starts only with no frame active and the write buffer empty. The
       wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle around
       every change, and ``A_BIST_CLK`` is the ``A_CLK`` net.
     - ``+test=bist`` (BIST requested during a frame is refused), and the
       BIST fault simulation (``tests/bist_fault``), whose macro models
       assert that no access falls in the cycle before or after a change of
       ``A_BIST_EN``
   * - L5
     - A start while frame k drains lets a buffered update of frame k land
       in the cleared table of frame k+1, and frame k is never flushed.
       Configuration writes during a frame act in mid-line.
     - medium
     - A start is accepted only with no frame active and the buffer empty,
       else refused with ``START_REFUSED``. The configuration is copied into
       shadow registers at the start.
     - ``+test=frame_control`` (a start and configuration writes during a
       frame)
   * - B1
     - A die of 3,520 um leaves out the bond pads and the seal ring offset
       (140 um a side). The pads overlap the core, or the core shrinks to
       2,840 um and utilization rises to 59%.
     - high
     - The die is the core plus 340 um on each side, about 3,680 um.
     - the floorplan check (``scripts/check_floorplan.py``) on the placed
       design: die, core and utilization
   * - B2
     - A regular 350 um grid of spare-cell clusters loses its sites under the
       banks, and cells beside bank 4 end up 278 um from a cluster, against
       a limit of 250 um.
     - high
     - Clusters are placed by a covering computed on the placed rows.
     - ``scripts/check_spare_cells.py`` after ``flow/spare_cells.tcl``, in
       the flow at detailed placement and on the final layout: 54 clusters,
       every cell within 227.0 um of one, and the broken copy fails (Whole
       sign-off runs, section Release 1.1)
   * - B3
     - Bank 3 overlaps the north row in x, so the east pair must stand
       between the rows. With a 400 um channel only 93 um are left for both
       gaps, where 60 to 97 pins of banks 2 and 7 face the backs of banks 3
       and 4.
     - medium
     - The channel is narrowed to about 250 um and each gap is 120 um, for a
       stack-up of 2,997 um.
     - global routing with 0 gcell edges over capacity after the repairs,
       from one edge after the first pass (Global route overflow, section
       Runs, layout e). The whole sign-off run on record has no overflow in
       the table of runs and 0 router violations (Whole sign-off runs,
       section Release 1.0). No record counts the pin buffers in the gaps
       on their own
   * - B4
     - The bank read budget left out OCV and took the wire as 1.5 mm. With
       5% OCV and a worst wire of 2.1 mm the margin is about 0.7 ns at a
       2.0 ns clock advance.
     - medium
     - The bank clocks lead by 2.5 ns (at least 2.3 ns). The entries are
       interleaved so that the half select sits beside each bank and only 32
       bits of each bank travel.
     - routed slow-corner slack from each bank's read data to the candidate
       registers, in the layout's final report of commit ebe9d0b: +0.96,
       +1.54, +1.27, +1.30, +1.36, +0.86, +1.85 and +1.67 ns for banks 0 to
       7, at a measured advance of 2.77 ns (2.48 ns with derates)
   * - B5
     - The workload fed at the full input rate (0.941 a cycle) to a core that
       sustains 0.86 drops about 56 samples a band line, while the sustained
       rate still reads 0.86.
     - medium
     - The core must keep up with the full input rate in normal traffic, and
       the workload fails on any dropped sample.
     - ``+test=workload`` (no sample dropped at the full input rate,
       ``FIGURE sustained_rate``)
   * - O1
     - Random keys read banks 4, 4, 4, 4, 2, 4, 5, 4. Four bank-4 updates
       fill the buffer, the pipeline stalls with the read stage still on bank
       4, and nothing drains again. A cycle model of the first rules locked
       in 23 of 40 seeds within one line.
     - high
     - As L1. Stalled stages also hold their registers, and the held sample
       reissues its read when the pipeline moves.
     - ``+test=table_keys`` (frame "full write buffer", built to fill it),
       ``+test=workload`` and ``+test=random`` with seeds 1 and 2 (random
       keys), all against the model and under a watchdog
   * - O2
     - The latency of 10 cycles was counted from the FIFO read. From the pins
       the worst case is 16.8 cycles, over the 16 allowed.
     - medium
     - Latency is counted from the pins. The capture flops are the FIFO's
       write stage and the hash shares stage 2, for about 14.7 cycles.
     - ``make latency``: a monitor bound into the core checks every sample
       from its ``in_clk`` edge to its class over twelve ``in_clk`` phases
       and the bench's runs; worst 14 cycles, typical 13. A copy with the
       write pointer three cycles late fails it at 17.
   * - O3
     - With a 2.04 mm wire, two mux levels, the bypass and 5% OCV, the bank
       read needs about 3.0 ns against the 3.2 ns left at a 1.5 ns advance.
     - medium
     - As B4.
     - as B4: worst bank read +0.86 ns (bank 5 to ``candidate[6]``); the
       whole sign-off run gives +0.83 ns on that path

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The output FIFO fills at cycle t with samples A, B and C in stages 5,
       4 and 3. B's read data sits on the bank outputs. If the candidate
       registers load, they overwrite A's candidates, and if they hold, B
       later enters stage 5 with A's. The write buffer can also drain B's
       entry during the stall.
     - high
     - In the first stalled cycle the candidates of stage 4, taken after the
       bypass, are saved in a 32-bit holding register, and the candidate
       registers load from it on release.
     - ``+test=backpressure`` (random ready on keys repeated at short
       distance) and ``+test=random``. The RTL with the holding register
       bypassed fails ``+test=backpressure`` with 541 wrong words and
       ``+test=table_keys`` with 720
   * - S2
     - BIST is started and a frame start written 10 us later. No frame is
       active and the buffer is empty, so the start is accepted, the clear
       has no effect, and samples are coded from macros that BIST is using.
     - medium
     - A start is refused from the acceptance of a BIST start until
       ``A_BIST_EN`` is low again and its guard cycle has passed.
     - ``+test=bist`` (a start written while BIST runs is refused)
   * - S3
     - A frame that becomes ready in mid-line has no defined first sample.
       The clear lasts 2,048 cycles, about 1,930 samples at the full rate,
       and the FPGA cannot see ready.
     - high
     - Input samples are discarded until the table is ready, and then until
       one carries ``in_first``.
     - ``+test=frame_control`` (samples during the clear and in mid-line
       before the first ``in_first``)
   * - S4
     - ``spi_cs_n`` may rise 10 ns after the last SCLK edge of a write. It
       clears the shift register before the 2 to 3 ``clk`` edges of the
       crossing, and the write is lost.
     - high
     - Address, data and a request toggle are stored at the 24th rising edge
       in flops that only ``rst_n`` resets.
     - ``+test=frame_control`` (writes with ``spi_cs_n`` rising 0.5 ns
       after the last rising edge)

100 MHz speed grade
-------------------

The 100 MHz speed grade (``cuanza100``) keeps the function, die, pads and
outline of release 2.0 and runs the core clock and memory BIST at 10.0 ns. Its
plan was reviewed before design changes, on the released layout timed against
the speed grade's limits (77 of 11,604 endpoints miss setup, WNS -0.937 ns,
TNS -41.17 ns) and on a timing session on the same layout and parasitics for
the paths that the run does not report, at the slow corner unless a row names
the fast one. Hold at the fast corner at the DDR input (+2.768 ns) and at the
SPI registers (+0.115 ns), the write buffer's bypass (+5.14 ns), the paths
into the model's loop 2a (+0.883 ns), the static drop (0.54% at 1.25 times the
155 mW that 131.9 mW scales to), the current density (25.5% of the DC limit)
and the latency (about 14.5 cycles by the plan's breakdown) came out safe and
have no row. The closing layout of the speed grade settles G1 to G6 by the
runs that the last column names (100 MHz speed grade run record, attempt
t13), and G9 by the fill keep-away of attempt t21; G7 and G8 have no fix
and stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The bank read budget of the specification (section Clocking) comes
       to about -0.5 ns at 10.0 ns. On the released layout, banks 0 to 7
       reach the candidate registers with -0.84, -0.24, -0.49, -0.56,
       -0.54, -0.94, +0.08 and -0.10 ns at a 2.49 ns advance. The first
       logic cell of every read bit lies 290 to 1,450 um from its pin (70
       to 360 um only at bank 6, the one that passes), so all 64 bits
       travel, and three
       ``sg13g2_buf_1`` repeaters take 1.84 ns on bank 5 where the budget
       gives the wire 1.0 ns.
     - high
     - The bank clock advance rose to a 3.4 ns target (3.81 ns reached,
       3.43 ns with derates), once G2 allowed it, and repair at 10 ns sized
       the read buses: every bank read had +0.64 ns or more.
     - slow-corner setup of every bank-to-candidate path, bank by bank,
       with the measured advance, in the speed grade's sign-off
   * - G2
     - On the other side of the advance, bank 3's ``A_MEN`` has +0.029 ns
       from ``s5_match_slot`` through the stall (5.97 ns from its clock,
       ending in an ``sg13g2_inv_1`` that takes 0.66 ns on 97 fF). Bank 0's
       ``A_WEN``, ``A_MEN`` and ``A_ADDR`` have +0.354, +0.374 and
       +0.519 ns from the write buffer's drain select. An advance raised by
       0.5 ns fails four bank pins, bank 3's ``A_MEN`` by 0.47 ns, and one
       raised by the 0.94 ns that bank 5 lacks fails 29 of the 1,760 bank
       input pins. The same stall reaches the packer with +0.283 ns.
     - high
     - Repair against the 10 ns constraints took every bank input to
       +0.80 ns or more at the larger advance; no useful skew was needed.
     - slow-corner setup into ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``
       and ``A_BM`` of all eight banks, at the advance that G1 takes, in the
       speed grade's sign-off
   * - G3
     - Memory BIST at 100 MHz misses setup at every bank's fail flag, by 0.65,
       0.48, 0.27, 0.87, 0.88, 0.52, 0.28 and 0.15 ns for banks 0 to 7, in
       the bist and func modes alike. The read word is not compared beside
       the macro. The eight ``bist_fail`` flops lie 305 to 760 um from their
       banks, and bank 4's compare takes its bits after 1.9 ns of
       ``sg13g2_buf_1`` repeaters.
     - high
     - The same advance and repair: every ``bist_fail`` path met in the
       bist and func modes.
     - slow-corner setup of every ``A_DOUT`` to ``bist_fail`` path in the
       speed grade's sign-off, and ``+test=bist`` at ``+period_ns=10.0``
   * - G4
     - ``out_ready`` misses the 26 output registers by up to 0.921 ns. It
       shares one round trip with ``out_data``, because ``out_clk`` reaches
       its pin 6.88 to 7.67 ns after the ``clk`` edge, and a moved tap or
       skewed registers trade one against the other. The worst pair,
       ``out_ready`` and ``out_data[22]`` (+1.253 ns, no hold cell), sums
       to +0.33 ns. 23 of the 24 ``out_data`` paths carry 0.44 to 1.47 ns
       of hold cells for the fast-corner output hold (+0.315 ns), and
       ``out_ready`` takes 1.10 ns from its pad at the south end of the east
       side to registers 1.3 to 2.2 mm north.
     - high
     - ``out_clk`` leaves the register tree's delay chain after its second
       cell, so it leads the output registers, and each output pad's net
       ends at the pad, with the scan link and hold mux behind a buffer:
       ``out_ready`` +0.773 ns, ``out_data`` +0.303 ns, output hold
       +0.727 ns at the fast corner, and no hold cell on ``out_data``.
     - slow-corner setup from ``out_ready`` to the output registers and of
       ``out_data`` and ``out_valid`` at their pins, and fast-corner output
       hold, in the speed grade's sign-off; ``+test=backpressure`` at
       ``+period_ns=10.0``
   * - G5
     - The arithmetic was synthesized for 11.764 ns. The coder's low update
       (loop 2b) misses by 0.403 ns from ``range_top`` through the 12-bit
       multiply into ``s12_low``, while the range's own loop keeps
       +0.578 ns. The selector misses by 0.400 ns from the table's
       ``stalled`` flag through the held-candidate select and the 16 x 18
       multiply into ``s6_difference0``, and by 0.151 ns from ``s4_p`` into
       ``s5_scaled_p``. The first two paths pass 13 and 11 ``a21o`` carry
       cells of about 0.23 ns each.
     - high
     - Synthesis and repair against the 10.0 ns constraints, and useful
       skew at ``u_coder.s12_low`` (a delay cell and a buffer on each of its
       leaves), whose fan-out has over 7 ns.
     - slow-corner setup into ``s12_low``, ``low_sum``, ``s5_scaled_p``
       and both ``s6_difference`` registers in the speed grade's sign-off
   * - G6
     - The line buffers' read misses the predictor's hash by 0.279 ns
       (``s3_key``) and 0.041 ns (``s3_p``). The macros take the register
       tree's clock with no advance, clock to output is 7.53 ns, and an
       ``sg13g2_buf_1`` takes 1.01 ns on 197 fF before the hash.
     - high
     - Repair against the 10.0 ns constraints was enough; the line
       buffers kept the register tree's clock.
     - slow-corner setup from both line buffers to ``s3_key`` and ``s3_p``,
       and fast-corner hold at their pins, in the speed grade's sign-off
   * - G7
     - The stated 85 Msample/s cannot be fed to the core. The input bus at
       40 MHz DDR carries at most 80 Msample/s, 0.80 a cycle at 100 MHz.
       The workload's sustained rate counts only cycles with the input FIFO
       not empty, so it reads near 1 (0.9998 on the 85 MHz part) and passes
       its 0.85 limit.
     - high
     - None in the design. The integration notes (section 100 MHz speed
       grade) give the rate at the pins as 80 Msample/s, set by the input
       bus, beside the core's 0.85 a cycle. 85 Msample/s at the pins needs
       ``in_clk`` at 42.5 MHz or more, which the limits do not give.
     - ``+test=workload`` at ``+period_ns=10.0`` (no sample dropped at the
       full input rate, ``FIGURE sustained_rate``)
   * - G8
     - The testbench's test-mode capture step (``+test=resets``) queues its
       samples half a period less 0.5 ns after a rising ``clk`` edge, 4.5 ns
       at 10.0 ns. The input source launches a half up to 5.0 ns after each
       edge, so a launch drawn later than 4.5 ns takes the first queued half
       and every later sample moves to the other clock phase: the step then
       reads ``DISCARD_COUNT`` 12 where it expects 0, on about 17% of calls,
       in either simulator. The step holds only for periods above 11.0 ns.
       The design captures as specified.
     - medium
     - None: the testbench is locked. Seeds 1 and 2 of the sign-off bench
       pass by their draws; the latency check's run of seed 1 fails.
     - ``make grade100-latency`` (its ``+test=resets`` run fails, every
       other run and the latency sweep pass), listed in the README
   * - G9
     - Found on the layouts, not in the plan: the metal fill, drawn up to
       0.42 um from every wire, adds 18% of wire capacitance and half on the
       worst nets. The bank enables and addresses are single long nets from
       the write buffer and the predictor, driven by small cells, so each
       closing layout lost 0.14 to 0.84 ns with the fill: t19 kept +0.329 ns
       without fill and had -0.507 ns with it, at bank 5's ``A_WEN``.
     - high
     - The grade's fill step keeps 2 um away from the wires of every net on
       a setup path under 1.0 ns at the slow corner, on their layer and the
       metal layers next to it (1,172 nets): +0.325 ns with the fill, and the
       PDK's density rules still pass.
     - the fill timing check of ``make signoff-100`` in every mode, and the
       sign-off run's density rules on the grade's GDS

Revision 2
----------

Revision 2 mends four faults of the released parts. The 85 MHz part and the
speed grade take the same mend of the input FIFO and are each laid out in
full from revision 2's sources.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``out_ready`` low the input FIFO stands at 15 or 16 pairs when
       ``in_clk`` stops for 20 us, and the core then empties it. The write
       side compared with a two-flop copy of the read pointer that only
       ``in_clk``'s falling edges refresh, so the first two pairs after the
       restart met the FIFO as it stood at the stop: 2 or 3 samples were
       dropped and counted, and the frame ended only after as many more.
       After a soft reset in an overflow the copy followed the flush two
       edges late, and 5 to 9 samples were counted in ``OVERFLOW_COUNT``
       after the clear.
     - high
     - The read pointer is synchronized in two stages on opposite edges, so
       a pair compares with the pointer of one ``in_clk`` period earlier.
       The first pair after a stop has no two edges behind it, so the
       interface asks the source to send it empty. The flush steps from the
       soft reset's own edge, and drops that reach the core in the 2,047
       cycles after it, or in its own cycle, are not counted.
     - ``+test=overflow`` (restarts after stops at either level at 14 to 16
       pairs and after an overflow, soft resets at eight phases of
       ``in_clk`` and with a slow ``in_clk``), which fails on revision 1
   * - R2
     - The interface gives ``scan_en`` an input delay of 0 to 40% of the
       period, and the tester lowers it between shifts for a capture, but
       every mode held it by case analysis. In shift the register clock
       reaches the flops 4 to 4.7 ns after the ``clk`` pin, so a ``scan_en``
       change right after an edge could reach the scan flops near its pad
       first.
     - high
     - The shift and capture constraints time ``scan_en`` as a tester input.
       Delay cells after its pad meet its hold checks, and the scan output
       gates take it ahead of them.
     - the sign-off command's shift mode, in which ``scan_en`` is free
   * - R3
     - ``spi_cs_n`` may rise 0 ns after the 24th edge of a write. It clears
       the shift register and bit count, from which the write hold flops
       and their clock gate's enable take the write at that edge, and the
       sign-off timing does not time through clear pins.
     - medium
     - None in the RTL: the race is timed through the clear arcs at both
       corners, and the hold flops keep positive slack.
     - the SPI write race check of ``make signoff`` and ``make signoff-100``
   * - R4
     - The grade's functional constraints stated a 2.3 ns ideal bank clock
       advance before the tree, while the grade's tree builds 3.4 ns, so
       placement and the repairs before the tree gave the bank inputs 1.1 ns
       that the tree takes back.
     - medium
     - The constraints take the advance from the flow's setting.
     - the grade's placement and tree reports (``runs/revision2.rst``)
