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
