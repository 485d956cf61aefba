Cuanza-HLC interface
====================

Cuanza-HLC (top module ``cuanza_chip``) is seen through four interfaces. The
readout FPGA sends samples on a 16-bit DDR bus on the west side, the coded
stream leaves on a 24-bit bus with valid and ready on the east side, and an
SPI slave on the south side gives access to the configuration, the status and
the memory BIST. The core clock, the reset and the test pins are also on the
south side. The function behind these ports is defined bit-exactly in the
specification.

This description is of revision 2. Revision 1 added a ``REVISION`` register
and the ``OUTPUT_IDLE`` status bit to the base silicon, and revision 2 changes
how the input FIFO sees the core's reads (section Revisions).

Clocks
------

============  =========================  =========================================
clock         source                     period
============  =========================  =========================================
``clk``       ``clk`` pad                11.764 ns (85 MHz) in func and bist,
                                         50 ns in shift
``in_clk``    ``in_clk`` pad, from the   25 ns (40 MHz) or longer, 50% duty
              FPGA                       cycle, both edges used
``spi_sclk``  ``spi_sclk`` pad, from     100 ns (10 MHz) or longer, running
              the SPI master             only during a transfer
``out_clk``   ``clk`` forwarded          that of ``clk``
============  =========================  =========================================

``in_clk`` and ``spi_sclk`` are asynchronous to ``clk``. With ``test_mode``
high, ``clk`` drives the ``in_clk`` and ``spi_sclk`` domains and the
``in_clk`` and ``spi_sclk`` pins are not used.

Ports
-----

Every port is a pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. Budgets are given at the pins, against the rising
edge of the named clock unless stated, for a driver of ``sg13g2_buf_4``
strength on every input and a load of 10 pF on every output.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 18 48

   * - port
     - dir
     - side
     - clock
     - budget
   * - ``clk``
     - in
     - south
     - own
     - period as above
   * - ``rst_n``
     - in
     - south
     - ``clk`` (release)
     - asserted asynchronously, release 0 to 40% of the period
   * - ``in_clk``
     - in
     - west
     - own
     - period as above
   * - ``in_data[15:0]``, ``in_valid``, ``in_first``
     - in
     - west
     - ``in_clk``, both edges
     - input delay 2.0 to 5.0 ns after each edge
   * - ``out_clk``
     - out
     - east
     - ``clk``
     - forwarded clock
   * - ``out_data[23:0]``, ``out_valid``
     - out
     - east
     - ``out_clk``
     - output delay 0 to 4.7 ns
   * - ``out_ready``
     - in
     - east
     - ``out_clk``
     - input delay 0 to 4.7 ns
   * - ``spi_sclk``
     - in
     - south
     - own
     - period as above
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - ``spi_sclk``
     - input delay 0 to 45 ns
   * - ``spi_miso``
     - out
     - south
     - ``spi_sclk``
     - output delay 0 to 45 ns
   * - ``test_mode``
     - in
     - south
     - static
     - 0 to 40% of the ``clk`` period
   * - ``scan_en``, ``scan_in[2:0]``
     - in
     - south
     - ``clk``
     - input delay 0 to 40% of the period
   * - ``scan_out[2:0]``
     - out
     - south
     - ``clk``
     - output delay 0 to 40% of the period

That makes 60 signal pads: 19 on the west side, 27 on the east side and 14 on
the south side. Bus bits run in order along their side, and ``in_clk`` and
``out_clk`` sit in the middle of their buses. The ring also holds five VDD
and five VSS core pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) and four
IOVDD and IOVSS pairs (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), one
core pair and one I/O pair on each side and the fifth core pair on the north
side.

In functional use ``test_mode`` and ``scan_en`` must be low. ``scan_out``
reads 0 in RTL simulation. In the final netlist it carries the last flop of
each scan chain and has no meaning outside shift.

Input bus
---------

The FPGA changes ``in_data``, ``in_valid`` and ``in_first`` 2.0 to 5.0 ns
after each edge of ``in_clk``, and the chip captures them at the next edge.
The sample captured at a rising edge and the one captured at the following
falling edge form a pair, which is written into the input FIFO (16 pairs) at
that falling edge. A sample with ``in_valid`` low is skipped, and so is its
``in_first``. A pair with no valid sample is not written. ``in_clk`` may stop
between samples, but a valid sample captured at a rising edge is written only
at the next falling edge. The FIFO sees the core's reads through a
synchronizer that ``in_clk`` itself clocks, so each pair is checked against
the FIFO as it stood at the previous falling edge of ``in_clk``, whatever the
core has read since: a pair that follows one that filled the FIFO is dropped,
and after a stop the first pair is checked against the FIFO as it stood
before the stop. A source that must lose nothing across a stop sends that
pair with ``in_valid`` low at both its edges, which after a stop at the high
level means the rising edge before the stop.

Without bank conflicts the core takes one sample per ``clk`` cycle from the
FIFO, and keeps up with the full input rate of 80 Msample/s (0.941 per
``clk`` cycle) as long as ``out_ready`` stays high. Where consecutive table
samples update different entries of one bank, the core slows to one sample
every two cycles, and at the full input rate the FIFO can overflow. A run of
more than about 40 pending words (words of all ones that a later carry could
still change) stalls the pipeline for about one cycle a word once a carry or
the next word that is not all ones resolves it (Cuanza-HLC specification,
section Buffer depths), with the same effect. A pair that finds the FIFO full
is dropped, and each of its valid samples is counted in ``OVERFLOW_COUNT``.

``in_first`` marks the first sample of each line, ``s(y,0,0)``. Each line
carries ``NZ`` bands of ``NX`` columns, band 0 first. A sample enters a frame
only after ``START`` has been accepted, the table clearing has ended
(``TABLE_READY``) and a sample with ``in_first`` high has arrived, which
becomes ``s(0,0,0)``. The FPGA does not need to see any of this. Samples
before that point, and samples while no frame is active, are discarded and
counted in ``DISCARD_COUNT``. While no frame is active, and from an accepted
``START`` until the frame's first sample, nothing stalls the pipeline, so
arriving samples are read and discarded at once whatever ``out_ready`` does.
The clearing takes 2,048 ``clk`` cycles, in which about 1,930 samples arrive
at the full rate.

Within a frame the chip counts bands, columns and lines itself. ``in_first``
high on any other sample, or low on ``s(y,0,0)``, is counted in
``FRAMING_COUNT``, and the sample is coded where the counters place it.
Samples that arrive after the last sample of the frame, ``s(NY-1,NZ-1,NX-1)``,
are discarded and counted.

Output bus
----------

A word moves at a rising edge of ``out_clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, and
``out_data`` holds, until the word has moved. ``out_ready`` may change in
any cycle, whether or not a word is waiting. ``out_valid`` is low during and
after reset, and only a soft reset or ``rst_n`` withdraws a word that has not
moved.

The stream is the coded frame in 24-bit words, as the specification defines
it, with bit 23 sent first. Each frame starts on a word boundary and ends with
its flush and zero padding, and frames follow in the order of their starts.
The bus carries no frame marker, so the receiver finds the end of a frame by
decoding it or by its word count.

While ``out_ready`` is low the output FIFO fills and then the whole pipeline
stalls, but the FPGA keeps sending. The input FIFO and its head register
hold 33 samples, or 32 while the head register holds the first sample of a
pair, which at the full input rate is a stall of about 35 cycles from empty.
Further samples are dropped and counted as overflow.

SPI
---

A transfer starts when ``spi_cs_n`` falls and is exactly 24 bits, most
significant bit first:

=========  ===========================================
bits       contents
=========  ===========================================
23         write flag (1 for a write, 0 for a read)
22 to 16   register address
15 to 0    write data, or read data on ``spi_miso``
=========  ===========================================

``spi_mosi`` is sampled at each rising edge of ``spi_sclk``, and only rising
edges are used, so the clock may idle high or low. ``spi_miso`` changes just
after a rising edge and the master samples it at the next rising edge. In a
read, data bit 15 is driven after the 8th rising edge, which takes the last
address bit, and data bit ``i`` is sampled by the master at rising edge
``24 - i``. The data bits on ``spi_mosi`` are ignored in a read.
``spi_miso`` is low while ``spi_cs_n`` is high, during the first eight
bits of a transfer, and from the 24th rising edge until ``spi_cs_n`` rises. In a write it carries the addressed register's value
from before the write.

A write is stored at its 24th rising edge, in flops that only ``rst_n``
resets, and crosses to ``clk`` through a synchronizer. A configuration
register changes 3 to 5 ``clk`` cycles after that edge. A soft reset clears
the core 5 to 7 cycles after it, and ``START``, ``BIST_START`` and
``CLEAR_STATUS`` act one cycle later, 6 to 8 cycles after the edge. Cycles
are counted in rising ``clk`` edges after the 24th rising edge of
``spi_sclk``, the first being 1, and a status bit shows the outcome of a
request from the edge at which it acts. A transfer with fewer than 24 rising
edges writes nothing, and edges after the 24th are ignored until
``spi_cs_n`` rises.

The status registers and counts are read from a copy that ``clk`` refreshes
only while ``spi_cs_n`` is high, so a read returns them as they stood 1 to 3
``clk`` cycles after ``spi_cs_n`` fell. The copy holds still for the rest of
the transfer.

===========================================================  ======  ======
parameter                                                    min     max
===========================================================  ======  ======
``spi_sclk`` period                                          100 ns
``spi_sclk`` high time, low time                             50 ns
``spi_mosi``, ``spi_cs_n`` change after a rising edge        0 ns    45 ns
``spi_miso`` valid after a rising edge (10 pF)                       55 ns
``spi_cs_n`` fall to the first rising edge                   55 ns
24th rising edge to ``spi_cs_n`` rise                        0 ns
``spi_cs_n`` high between transfers                          100 ns
===========================================================  ======  ======

Registers
---------

Addresses are 7 bits and registers 16 bits. Bits outside a field read 0 and
are ignored on a write. Unused addresses read 0, and writes to them or to a
read-only register are ignored. The configuration registers read back the
value last written, and the frame uses the copy taken when its ``START`` was
accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 8 10 49

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 15:0
     - 0xC4A5
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - WO
     - 3:0
     - 0
     - bit 0 ``START``, bit 1 ``SOFT_RESET``, bit 2 ``BIST_START``, bit 3
       ``CLEAR_STATUS``, each requested by writing a 1 (reads 0)
   * - 0x02
     - ``NX_MINUS1``
     - RW
     - 9:0
     - 0
     - columns per band, minus one
   * - 0x03
     - ``NZ_MINUS1``
     - RW
     - 6:0
     - 0
     - bands per line, minus one
   * - 0x04
     - ``NY_MINUS1``
     - RW
     - 15:0
     - 0
     - lines per frame, minus one
   * - 0x05
     - ``REVISION``
     - RO
     - 15:0
     - 0x0002
     - silicon revision
   * - 0x08
     - ``STATUS``
     - RO
     - 10:0
     - 0x0400
     - state and sticky flags, see below
   * - 0x09
     - ``OVERFLOW_COUNT``
     - RO
     - 15:0
     - 0
     - valid samples dropped at a full input FIFO, saturating
   * - 0x0A
     - ``DISCARD_COUNT``
     - RO
     - 15:0
     - 0
     - samples read from the input FIFO and discarded, saturating
   * - 0x0B
     - ``FRAMING_COUNT``
     - RO
     - 15:0
     - 0
     - framing errors, saturating
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - 9:0
     - 0
     - fail flag of each macro from the last BIST: bits 0 to 7 for banks 0
       to 7, bits 8 and 9 for line buffers 0 and 1
   * - 0x0D
     - ``SAMPLES_LOW``
     - RO
     - 15:0
     - 0
     - samples taken from the input FIFO since the last accepted ``START``,
       soft reset or ``rst_n``, bits 15:0
   * - 0x0E
     - ``SAMPLES_HIGH``
     - RO
     - 15:0
     - 0
     - the same count, bits 31:16
   * - 0x0F
     - ``BUSY_LOW``
     - RO
     - 15:0
     - 0
     - ``clk`` cycles with the input FIFO not empty since the last accepted
       ``START``, soft reset or ``rst_n``, bits 15:0
   * - 0x10
     - ``BUSY_HIGH``
     - RO
     - 15:0
     - 0
     - the same count, bits 31:16

Any transfer to ``SAMPLES_LOW`` or ``BUSY_LOW``, a write too, captures the
high half at its 8th rising edge, and a later read of ``SAMPLES_HIGH`` or
``BUSY_HIGH`` returns the captured value (0 after ``rst_n``), so the low half
must be read first. ``SAMPLES`` counts
discarded samples too. Both 32-bit counts wrap, after about 50 s of
traffic.

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 6 20 10 64

   * - bit
     - name
     - kind
     - meaning
   * - 0
     - ``FRAME_ACTIVE``
     - level
     - from an accepted ``START`` until the last word of the frame is in the
       output FIFO, or until a soft reset
   * - 1
     - ``TABLE_READY``
     - level
     - from the end of the table clearing until ``FRAME_ACTIVE`` falls
   * - 2
     - ``START_REFUSED``
     - sticky
     - a ``START`` was refused
   * - 3
     - ``BIST_BUSY``
     - level
     - from an accepted ``BIST_START`` until the macros are back in
       functional use
   * - 4
     - ``BIST_DONE``
     - sticky
     - a BIST run has ended
   * - 5
     - ``BIST_FAIL_ANY``
     - level
     - any bit of ``BIST_FAIL`` is set
   * - 6
     - ``FRAMING_ERROR``
     - sticky
     - a framing error was counted
   * - 7
     - ``OVERFLOW``
     - sticky
     - a sample was dropped at a full input FIFO
   * - 8
     - ``DISCARDED``
     - sticky
     - a sample was discarded
   * - 9
     - ``BIST_REFUSED``
     - sticky
     - a ``BIST_START`` was refused
   * - 10
     - ``OUTPUT_IDLE``
     - level
     - no word in the output FIFO and none on the bus (``out_valid`` low)

The sticky flags (``BIST_DONE`` among them) and the three 16-bit counts are
cleared by ``CLEAR_STATUS``, by a soft reset and by ``rst_n``. ``BIST_FAIL``
is cleared when a ``BIST_START`` is accepted and by ``rst_n``. The 32-bit
counts are cleared when a ``START`` is accepted, by a soft reset and by
``rst_n``.

``FRAME_ACTIVE`` falls as soon as the last word of a frame is in the output
FIFO. While ``out_ready`` is held low, the end of the frame can wait there
for any length of time, and a soft reset drops it. Firmware must therefore
read ``FRAME_ACTIVE`` low and ``OUTPUT_IDLE`` high before it writes a soft
reset or reconfigures the chip. Both bits come from the same copy, so one
read that shows both means that the chip holds no word of any frame. Within
a frame the output FIFO is often empty between words, and ``OUTPUT_IDLE``
alone does not mark the end of a frame.

A word counts in the output FIFO from the edge that writes it there until
the edge after it moves, when the FIFO frees its entry. ``OUTPUT_IDLE``
stays low while a word passes from the FIFO to the bus, and rises one
``clk`` cycle after the edge at which the last word moves. The status
copy takes it at the next edge, 2 ``clk`` cycles after the move, and a read
returns it as it stood 1 to 3 ``clk`` cycles after ``spi_cs_n`` fell, like
the other bits. If no word follows, a read whose ``spi_cs_n`` falls after
the edge at which the last word moved returns 1. A word written into the
output FIFO at a ``clk`` edge drives ``out_valid`` from the next edge if no
word is on the bus.

Revisions
~~~~~~~~~

The base silicon (release 1.x) has neither ``REVISION`` nor ``OUTPUT_IDLE``.
Address 0x05 is unused there and reads 0, so software tells the revisions
apart by reading it:

============  =====================  =====================
silicon       ``REVISION`` (0x05)    ``STATUS`` bit 10
============  =====================  =====================
base          0x0000                 0
revision 1    0x0001                 ``OUTPUT_IDLE``
revision 2    0x0002                 ``OUTPUT_IDLE``
============  =====================  =====================

Before revision 2 the input FIFO compared each pair with the core's reads as
they stood two falling edges of ``in_clk`` earlier. There the first two
pairs after a stop of ``in_clk`` are checked against the FIFO as it stood
before the stop, and samples that meet a full FIFO around a soft reset can
be counted in ``OVERFLOW_COUNT`` after it. Everything else in this
description applies to all three, with ``STATUS`` resetting to 0 in the
base.

Memory BIST
-----------

A ``BIST_START`` is accepted only while no frame is active, the write buffer
is empty and no BIST is running, and is otherwise refused with
``BIST_REFUSED``. The run tests all ten macros at once with March C- and
takes 20,480 access cycles plus a few guard cycles, about 241 us.
``BIST_BUSY`` falls and ``BIST_DONE`` is set at the same ``clk`` edge,
20,484 cycles after the ``BIST_START`` acts, and ``BIST_FAIL`` then holds one
flag per macro. Input samples that arrive during a run are discarded, since
no frame is active.

Resets
------

Three resets reach the logic. The ``in_clk`` domain has none of its own and
is reset only by ``rst_n``. Every flop is reset asynchronously, so no clock
needs to run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - reset
     - clears
     - minimum length
     - after release
   * - ``rst_n`` low
     - every flop in the ``clk``, ``in_clk`` and ``spi_sclk`` domains,
       including the configuration and a write not yet taken over by
       ``clk``
     - 100 ns
     - ``clk`` must run when ``rst_n`` rises. ``spi_cs_n`` must stay high for
       at least 100 ns. ``in_clk`` must give at least 4 rising edges with
       ``in_valid`` low before the first sample.
   * - ``SOFT_RESET``
     - the pipeline, the input and output FIFOs, the write buffer, the frame
       state, the sticky flags and the counts, all in the ``clk`` domain
     - one ``clk`` cycle, made by the chip
     - None. The next transfer may write ``START``.
   * - ``spi_cs_n`` high
     - the SPI shift register and the read data
     - 100 ns
     - the next transfer starts whole

``rst_n`` releases through a synchronizer in the ``clk`` domain, which is out
of reset within 3 ``clk`` cycles after ``rst_n`` rises, and in the
``in_clk`` domain, which needs 2 rising ``in_clk`` edges. No port accepts a
transfer while the logic behind it is in reset. During ``rst_n`` low ``out_valid`` is
low, ``spi_miso`` is low and nothing is captured from the input bus. A sample
sent against the rule above can be lost without being counted.

A soft reset keeps the configuration registers, the ``in_clk`` domain, the
SPI slave, ``BIST_FAIL`` and a running BIST. It empties the input FIFO from
the read side while capture goes on. The samples in the FIFO are dropped
uncounted, except up to 4 that are still in the crossing, which are
discarded and counted like the samples that follow, since no frame is active.
A pair that meets a full FIFO before the write side sees the first step of
the emptying is dropped uncounted too. Together these move at most 4 samples
across the clear, so ``DISCARD_COUNT`` after a soft reset is within 4 of the
samples that arrived after it, and none of them is counted in
``OVERFLOW_COUNT`` as long as the ``in_clk`` period is under 20 us and a
stop is ended as section Input bus asks.
It ends an active frame without flushing it and drops ``out_valid`` even if a
word is waiting, so the receiver must discard the partial frame.

An ``rst_n`` pulse during a BIST run or during a frame can break the guard
cycles around ``A_BIST_EN``, which leaves the macro contents undefined. That
is harmless, because the tables are cleared at every frame start and each
line buffer is written before it is read.

With ``test_mode`` high the reset synchronizers are bypassed and ``rst_n``
controls every reset directly.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register or
resource. SPI transfers are serial, so writes act in transfer order, and a
``START`` sees every configuration write of the earlier transfers. Within one
``CONTROL`` write, ``SOFT_RESET`` acts first and the other bits act together
one cycle later, so a write of ``SOFT_RESET`` and ``START`` restarts the chip
cleanly.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``START`` while a frame is active or the write buffer holds updates
     - Refused, ``START_REFUSED`` is set, and the running frame goes on
       unchanged. The write buffer is empty before ``FRAME_ACTIVE`` falls.
   * - ``START`` after ``FRAME_ACTIVE`` has fallen, with words of the
       previous frame still in the output FIFO
     - Accepted. The new frame's words follow the previous frame's.
   * - ``START`` while a BIST runs, up to the guard cycle after
       ``A_BIST_EN`` falls
     - Refused with ``START_REFUSED``.
   * - ``START`` and ``BIST_START`` in one write
     - The frame starts and ``BIST_START`` is refused with
       ``BIST_REFUSED``.
   * - ``BIST_START`` during a frame or with updates buffered
     - Refused with ``BIST_REFUSED``, and the frame goes on.
   * - ``BIST_START`` while a BIST runs
     - Refused with ``BIST_REFUSED``, and the run goes on.
   * - ``BIST_START`` with input traffic but no frame active
     - Accepted. The samples are discarded and counted.
   * - Configuration write during a frame
     - Stored and read back at once. It takes effect at the next accepted
       ``START``.
   * - Register write followed by a read
     - A read whose ``spi_cs_n`` falls at least 100 ns after the 24th rising
       edge of a write sees the written value and the outcome of the write
       (for example ``FRAME_ACTIVE`` or ``START_REFUSED``).
   * - Status change during a read
     - The read returns the frozen value, and the change shows in the next
       read.
   * - ``CLEAR_STATUS`` in the cycle that a flag is set
     - The event is kept. The flag stays set and its count reads 1, so a
       ``START`` refused in the same write as ``CLEAR_STATUS`` leaves
       ``START_REFUSED`` set.
   * - Soft reset during an SPI transfer
     - Cannot overlap. The soft reset acts 5 to 7 ``clk`` cycles after the
       24th rising edge of its own write and lasts one cycle, before another
       transfer can start, and it does not touch the SPI slave.
   * - Soft reset while a BIST runs
     - The run goes on and ends normally, and ``START`` stays refused until
       it has ended.
   * - ``rst_n`` during an SPI transfer
     - The transfer is lost, and the configuration returns to its reset
       values.
   * - ``spi_cs_n`` rising 0 ns after the 24th rising edge of a write
     - The write takes effect. Address, data and a request toggle are stored
       at that edge in flops that only ``rst_n`` resets.
   * - ``out_ready`` falling at any word
     - The word waits with ``out_data`` held and moves exactly once, at the
       first edge where ``out_ready`` is high again.
   * - A word written into the output FIFO at the edge that frees the word
       before it, one cycle after that word moved
     - ``OUTPUT_IDLE`` stays low. Written one edge later, the word finds the
       FIFO empty, the bit is high for one ``clk`` cycle and the copy can
       show it. A word clears the bit at the edge that writes it, before the
       word reaches the bus.
   * - Soft reset clearing the core at the edge at which a word would move
       from the output FIFO onto the bus
     - The word is dropped and ``out_valid`` stays low. The FIFO is empty
       from that edge, where ``OUTPUT_IDLE`` rises, and the copy takes the
       bit one edge later. A read whose ``spi_cs_n`` falls at least 100 ns
       after the 24th rising edge of the ``SOFT_RESET`` write returns 1.
   * - Soft reset while a word is on the bus
     - The word moves if ``out_ready`` is high at the edge at which the soft
       reset clears the core, and is withdrawn otherwise. ``OUTPUT_IDLE``
       behaves as in the row above.
   * - ``rst_n`` low, whether or not a word is moving
     - ``out_valid`` falls and the output FIFO empties as soon as ``rst_n``
       is low, without waiting for an edge, and the copy of ``OUTPUT_IDLE``
       resets to idle. The bit reads 1 from the first read after ``rst_n``.
   * - Samples before ``TABLE_READY``, and after it before one with
       ``in_first``
     - Discarded, counted in ``DISCARD_COUNT``, ``DISCARDED`` set.
   * - ``in_first`` out of place within a frame
     - Counted in ``FRAMING_COUNT``, ``FRAMING_ERROR`` set, sample coded where
       the counters place it.
   * - Input FIFO full
     - The pair is dropped and its valid samples are counted in
       ``OVERFLOW_COUNT``, ``OVERFLOW`` set. The frame goes on with the
       samples that remain, so the next ``in_first`` is flagged as a framing
       error and the frame ends only after as many further samples as were
       dropped.
