Cuanza-HLC specification
========================

Cuanza-HLC compresses hyperspectral image lines without loss. It takes 16-bit
samples band-interleaved by line from a pushbroom spectrometer's readout FPGA,
predicts each sample from the previous band through per-band lookup tables,
and sends a range-coded stream of 24-bit words to the satellite's mass memory.
The chip is built in IHP SG13G2 with an 85 MHz core clock, ten SRAM macros and
a ring of 78 pads, and is implemented flat as one level, ``cuanza``.

The top module with pads is ``cuanza_chip``. It holds the pad cells and the
core, ``cuanza_core``. The port list and the register map are given in the
interface description (doc/interface.rst); this document defines the function
bit-exactly and derives the main sizes.

Image format
------------

A frame is ``NY`` lines. Each line carries ``NZ`` bands of ``NX`` columns, band
0 first, column 0 first within each band. The sample at line ``y``, band ``z``
and column ``x`` is written ``s(y,z,x)``. The limits are:

===========  ===========  ====================
parameter    range        register field
===========  ===========  ====================
``NX``       1 to 1,024   ``NX_MINUS1[9:0]``
``NZ``       1 to 128     ``NZ_MINUS1[6:0]``
``NY``       1 to 65,536  ``NY_MINUS1[15:0]``
===========  ===========  ====================

``in_first`` marks ``s(y,0,0)``, the first sample of each line.

Prediction
----------

Band 0 is predicted from its left neighbour: ``pred = s(y,0,x-1)``, and 0 at
``x = 0``.

Every other band ``z`` is predicted from the co-located sample of band
``z-1`` of the same line, ``p = s(y,z-1,x)``, through a lookup table that
belongs to band ``z``.

Key
  ``key = p[15:8] ^ p[7:0]`` (8 bits).

Table entry
  Band ``z`` owns 256 entries, one per key. An entry holds two values ``v0``
  and ``v1``, the most recent and the one before it. All entries are zero at
  the start of a frame.

Local gain
  ``S_cur`` is the sum of ``s(y,z,x-i)`` and ``S_prev`` the sum of
  ``s(y,z-1,x-i)`` for ``i`` = 1 to 4, counting only columns ``x-i >= 0``.
  Both are 18-bit numbers, and both are 0 at ``x = 0``.

Selection
  If ``v0 = 0`` and ``v1 = 0`` the entry is empty and ``pred = p``. Otherwise
  ``d0 = |v0 * S_prev - p * S_cur|`` and ``d1 = |v1 * S_prev - p * S_cur|``
  are formed exactly (35-bit signed differences), and ``pred = v1`` if
  ``d1 < d0``, else ``pred = v0``. No division is needed, because comparing
  ``|v - p * S_cur / S_prev|`` is the same as comparing the scaled distances.
  At ``x = 0`` both distances are 0, so ``pred = v0``. There is no valid bit:
  an entry written only with zero samples stays empty, and an entry written
  once offers ``v1 = 0`` as a candidate.

Update
  After the sample is predicted, its entry becomes ``v0 = s``, ``v1 = v0``
  (the old ``v0``). The updates are applied in input order, so the result of
  every prediction is the one of a table that is updated after every sample.

Residual and class
------------------

The residual is taken modulo 2\ :sup:`16`: ``e`` is ``(s - pred) mod 65536``
read as a signed 16-bit number, so ``-32768 <= e <= 32767``, and the decoder
recovers ``s = (pred + e) mod 65536``.

With ``a = |e|`` (0 to 32,768), the magnitude class ``k`` is 0 for ``a = 0``
and the bit length of ``a`` otherwise (1 to 16). A class ``k >= 1`` carries
``n = k`` raw bits ``v``: the sign (1 for ``e < 0``) as the most significant
bit, followed by the ``k-1`` bits of ``a`` below its leading one. Class 0
carries no raw bits. Class 17 ends a frame and carries no raw bits.

Context
  The context ``m`` of a sample is 0 at ``x = 0``. Otherwise it is
  ``min(kp >> 1, NUM_CONTEXTS - 1)``, where ``kp`` is the class of
  ``s(y,z,x-1)``. The end symbol (class 17) is coded in context
  ``min(kp >> 1, NUM_CONTEXTS - 1)`` with ``kp`` the class of
  ``s(NY-1,NZ-1,NX-1)``; the rule for ``x = 0`` does not apply to it. ``NUM_CONTEXTS`` is a parameter of
  4 to 8. It is 8 in this design, the value that brings the first synthesis
  nearest to the planned 32,000 cells (28,129 cells at 6 contexts).

Frequency model
---------------

Each context holds 17 stored counts ``c[1]`` to ``c[17]`` of 12 bits, with
``c[0] = 0`` and ``c[18] = 4078`` fixed. The cumulative count of class ``k``
is ``C[k] = c[k] + k``, so that ``C[18] = 4096`` and every class keeps a
frequency ``f[k] = C[k+1] - C[k]`` of at least 1. At the start of a frame
every context is set to ``c[j] = 226 * j`` for ``j`` = 0 to 17.

After a symbol of class ``k`` is coded in context ``m``, that context alone is
updated, for ``j`` = 1 to 17:

- ``c[j] = c[j] - (c[j] >> 4)`` where ``j <= k``
- ``c[j] = c[j] + ((4078 - c[j]) >> 4)`` where ``j > k``

The total never changes, so no rescaling is needed, and each stored count is
updated on its own, so the update fits in one cycle. Both rules keep the
counts in order.

Range coder
-----------

The coder state is a 24-bit range ``R`` and a 24-bit ``low``. At the start of
a frame ``R = 0xFFFFFF`` and ``low = 0``, and the emitted stream ``E`` is
empty. ``R`` is kept normalized (bit 23 set) after every symbol.

A symbol of class ``k`` with ``n`` raw bits of value ``v`` is coded as follows:

1. ``r = R >> 12`` (12 bits, 2,048 to 4,095), ``lo = C[k]``, ``f = f[k]``.
2. ``X = (lo << n) + v * f``, which is below 2\ :sup:`28`.
3. ``L = (low << n) + r * X``, which is below 2\ :sup:`25+n`.
4. ``R' = r * f``, and ``t`` is the number of leading zeros of ``R'`` as a
   24-bit number (0 to 12).
5. The ``n + t + 1`` bits ``L >> (24 - t)`` are added to the stream:
   ``E = E * 2^(n+t) + (L >> (24 - t))``. The top bit of that number is a
   carry into the bits already emitted. A carry can pass through any number
   of emitted ones, but never past the first bit of the frame.
6. ``low = (L << t) mod 2^24`` and ``R = R' << t``.

Steps 2 and 3 code the raw bits in the same step as the class: the interval of
class ``k`` is widened by ``n`` bits and the raw value picks one of its
``2^n`` equal parts. The split uses only the top 12 bits of ``R``, so the
code space lost at each symbol is ``R mod 4096``, below 0.05% of ``R``, which
keeps the loss well under the 1% that the design allows.

At the end of a frame, class 17 is coded, then the whole of ``low`` is
flushed (``E = E * 2^24 + low``), and zeros are appended until the length of
``E`` is a multiple of 24 bits. A frame therefore starts on a word boundary.

``E`` is a bit string: its length grows by ``n + t`` at each symbol and by 24
at the flush, and leading zeros count.

The stream is sent as 24-bit words, most significant bit first. Bit 23 of a
frame's first word is the first bit of ``E``.

Decoding
  A decoder keeps ``R`` and ``D``, the code value minus ``low`` within the
  24-bit window. It finds the class ``k`` with ``r * C[k] <= D < r * C[k+1]``,
  subtracts ``r * C[k]``, reads ``n`` more bits into ``D``, takes
  ``v = D div R'`` and subtracts ``v * R'``, then shifts ``t`` more bits in.
  The reference model (model/) holds both the encoder and the decoder.

Data flow and pipeline
----------------------

All stages run on ``clk``. A global ``stall`` freezes every stage from 0 to
13: the stages hold their registers and issue no new memory access.
``stall`` is the OR of the table unit's write-buffer stall and the back end's
output stall. Bubbles (no valid sample) move through the pipeline like
samples.

=====  ===============================  ============================================
stage  unit                             work
=====  ===============================  ============================================
0      ``input_fifo``, ``predictor``    read one sample, count band, column and
                                        line, check framing
1      ``line_buffer``                  read ``p`` from one 1024x16 macro at column
                                        ``x``, write the sample into the other; the
                                        two swap at each band
2      ``predictor``                    register ``p`` and the key, bank
                                        ``key[2:0]``, word ``{z, key[7:4]}``, half
                                        ``key[3]``; window sums
3      ``table``                        issue the bank read; the write buffer drains
                                        into the other banks
4      ``table``                        half select, bank mux and bypass into the
                                        candidate registers (loop 1)
5      ``table``                        the update ``{s, v0}`` enters the write
                                        buffer at the end of the stage
5-7    ``selector``                     the two scaled distances and the choice
8      ``residual``                     residual, class, raw bits, context
9      ``model``                        read ``C[k]`` and ``C[k+1]`` and update the
                                        context (loop 2a)
10     ``coder``                        form ``X`` and ``f``
11     ``coder``                        range and low update, renormalize (loop 2b)
12-13  ``packer``                       carry resolution, 24-bit words into the
                                        output FIFO
=====  ===============================  ============================================

Table memory
  Eight banks of 2,048 x 64 bits. Bank ``key[2:0]``, word ``{z, key[7:4]}``
  (11 bits). A word holds the two entries with ``key[3]`` = 0 and 1,
  interleaved bit by bit: bit ``2*i + h`` belongs to the entry with
  ``key[3] = h``, where bits 0 to 15 of an entry are ``v0`` and bits 16 to
  31 are ``v1``. An update writes one entry under the bit mask.

Write buffer
  Four entries, each an address (bank, word, half) and a value. The update of
  the sample in stage 5 enters it at the end of stage 5. An update to an
  address that the buffer already holds overwrites that entry in place, so a
  run of one key never fills the buffer. If that entry is written to its
  bank in the same cycle, it stays in the buffer with the new value. In every
  cycle, each bank that stage
  3 is not reading takes its oldest buffered entry. When the update in stage
  5 needs a new entry and all four are taken at the start of the cycle,
  before that cycle's writes, ``stall`` rises; a stalled stage
  3 issues no read, so every bank can drain and the stall lasts one cycle.

Candidate bypass
  The candidates of the sample in stage 4 are taken, newest first, from the
  update of the sample in stage 5 if it has the same address, then from a
  buffered entry with the same address, then from the bank. The candidate
  registers load only when the pipeline advances.

Stall in stage 4
  When ``stall`` rises, the sample in stage 4 has its bank data on the bank
  outputs, but the write buffer may drain an update of its entry during the
  stall. In the first stalled cycle the candidates of stage 4, taken after
  the bypass, are saved in a 32-bit holding register, and on release the
  candidate registers load from it. The held sample in stage 3 issues its
  read again in the cycle that the pipeline moves.

Sample order
  Band 0 samples skip the table: they neither read nor update it.

Frame control
-------------

A frame starts when ``START`` is written over SPI. The start is accepted only
when no frame is active, the write buffer is empty and the memory BIST is idle
(from the acceptance of a BIST start until ``A_BIST_EN`` is low again and its
guard cycle has passed). Otherwise it is refused and ``START_REFUSED`` is set.
On acceptance the configuration is copied into shadow registers, so writes
during a frame take effect at the next one, the coder and model are reset, and
the table unit clears all eight banks in 2,048 cycles.

Input samples that arrive before the clear has ended are read from the input
FIFO and discarded. After that, samples are still discarded until one carries
``in_first``; that sample is ``s(0,0,0)``. Every discarded sample is counted.
Samples that arrive while no frame is active are discarded and counted too.

Within a frame the core keeps its own band, column and line counters.
``in_first`` high on any sample but ``s(y,0,0)``, or low on ``s(y,0,0)``, is a
framing error: ``FRAMING_ERROR`` is set and counted, and the sample is coded
where the counters place it.

After ``s(NY-1,NZ-1,NX-1)`` the end symbol is coded and the coder flushes. The
frame stays active until the last word of the frame is in the output FIFO.
The write buffer is empty before ``FRAME_ACTIVE`` falls.

Input port
----------

``in_data``, ``in_valid`` and ``in_first`` are captured at both edges of
``in_clk``, the rising edge first. A pair of samples is written into the
asynchronous FIFO (16 entries of two samples, Gray pointers) at the falling
edge that takes the second one; a half without ``in_valid`` is written as
empty and skipped by the reader. A pair that finds the FIFO full is dropped,
and its valid samples are counted as overflow. The write side sees the read
pointer through two flops, the first at a falling edge of ``in_clk`` and the
second at the next rising edge, so the falling edge that writes a pair
compares with the pointer of one ``in_clk`` period earlier. A synchronizer
needs two edges, so after a stop of ``in_clk`` the first pair is compared
with the pointer of before the stop, and the source keeps that pair empty
(Cuanza-HLC interface, section Input bus). Without bank conflicts the
core reads one sample a cycle. Where consecutive table samples update
different entries of one bank, each update waits for the bank that stage 3
reads, and the core reads one sample every two cycles.

Output port
-----------

A word moves at an ``out_clk`` rising edge where ``out_valid`` and
``out_ready`` are both high. ``out_clk`` is ``clk`` forwarded through a
clock-as-data cell beside its pad. ``out_ready`` drives only the select of a
2:1 hold mux in front of each output register, so no word is lost when it
falls.

SPI
---

``spi_sclk`` runs only during a transfer. A transfer is 24 bits, most
significant first: a write flag (1 writes), a 7-bit address and 16 data bits.
MOSI is sampled on the rising edge. MISO changes on the rising edge after the
master's sample: for a read, the first data bit is driven after the rising
edge that takes the last address bit, and the master samples it at the next
rising edge.

The shift register is reset asynchronously by ``rst_n`` low or ``spi_cs_n``
high. At the 24th rising edge of a write, the address, the data and a request
toggle are stored in flops that only ``rst_n`` resets, so raising
``spi_cs_n`` right after the last edge cannot erase the write before it
crosses to ``clk``. The toggle crosses through a synchronizer. A configuration register changes 3
to 5 ``clk`` cycles after the 24th rising edge. In a ``CONTROL`` write the soft
reset acts first, 5 to 7 cycles after that edge, and ``START``,
``BIST_START`` and ``CLEAR_STATUS`` act together one cycle later. When
``START`` and ``BIST_START`` are written together, the frame starts and
``BIST_START`` is refused.

Status, counts and ``BIST_FAIL`` are read from snapshot registers that the
``clk`` domain refreshes only while ``spi_cs_n`` (synchronized) is high, so
they are stable during a transfer. ``ID`` and the configuration registers are
read directly, because only SPI writes change them.

``spi_cs_n`` must stay high for at least 100 ns between transfers, and may
rise at the 24th rising edge. A read whose ``spi_cs_n`` falls at least 100 ns
after the 24th rising edge of a write sees that write and its outcome.

Resets
------

``rst_n`` asserts asynchronously and releases through a synchronizer in the
``clk`` and ``in_clk`` domains. Its minimum length is 100 ns. After it rises,
``in_clk`` must give at least 4 rising edges with ``in_valid`` low before the
first sample, and ``spi_cs_n`` must stay high for at least 100 ns.

A soft reset (``SOFT_RESET``) clears the pipeline, the FIFOs, the frame state
and the status flags in the ``clk`` domain, and ends an active frame without
flushing it. It keeps the configuration. It does not stop a running BIST
and keeps ``BIST_FAIL``. It empties the input FIFO from the read side while
the ``in_clk`` domain goes on capturing, one entry a cycle from its own edge
on, and withdraws a word that waits at the output. Overflows that reach the
core in its own cycle and the 2,047 cycles after it are not counted. They come
from pairs that met the full FIFO before the write side saw the emptying,
which takes up to one ``in_clk`` period and the drop count's synchronizer.
No other pair can meet a full FIFO in that time, because nothing stalls the
pipeline before a frame's first sample, which comes after a ``START`` and its
2,048 cycles of clearing. A flag set in the cycle of a ``CLEAR_STATUS`` or a
soft reset stays set. ``rst_n`` during a BIST run or a frame can break the guard around
``A_BIST_EN`` and leave the macro contents undefined, which is harmless
because the tables are cleared at every frame start and each line buffer is
written before it is read.

No port accepts a transfer while the logic behind it is in reset.

Memory BIST
-----------

``BIST_START`` is accepted only with no frame active, the write buffer empty
and no BIST running; otherwise ``BIST_REFUSED`` is set. The controller runs
March C- on all ten macros at once through their BIST ports:
``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``, ``down(r0,w1)``, ``down(r1,w0)``,
``up(r0)`` over 2,048 addresses (the 1,024-word macros skip the upper
half). Each wrapper compares the full read word beside its macro and keeps a
sticky fail flag. ``BIST_FAIL`` reports the ten flags: bits 0 to 7 for banks
0 to 7 and bits 8 and 9 for the two line buffers.

The macros forbid any access in the cycle before and after ``A_BIST_EN``
changes, so each wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle
on each side of every change.

Test
----

With ``test_mode`` high, ``clk`` drives the ``in_clk`` and ``spi_sclk``
domains, the clock gates' test enable is high, and the reset synchronizers are
bypassed so that ``rst_n`` controls every reset. Three scan chains of about
equal length cover every flop but the spare cells. The ``scan_out`` ports are
tied low in the RTL and stitched after placement.

The chains are cut after global placement from one sequence of the clock
domains, largest first, with a lockup latch wherever a chain passes from one
domain to the next. Once the clock tree is built, each domain's run of a chain
is ordered again by the tree: the flops of one leaf buffer follow each other,
and the leaves follow the branches. A scan link then shares its clock path down
to the leaf buffer, so its hold slack is the flop's own clock-to-output time
less a few picoseconds of skew, and it needs no delay cell. Links between
leaves remain at each change of leaf, about one in seven.

Floorplan
---------

The die holds the core and, on each side, a band of 340 um: the seal ring
offset (70 um), the bond pad (70 um), the pad cell (180 um) and 20 um for the
core ring. The core is planned at 3,000 x 3,000 um, so the die is 3,680 um
square. The core comes out at 2,999.52 x 2,997.54 um after snapping to the
placement sites.

Utilization is (standard-cell area + macro area) / (core area - keep-out
area), without fill and decap. The ten macros take 4.09 mm\ :sup:`2` (eight
banks of 784.48 x 626.70 um and two line buffers of 236.80 x 336.46 um), and
the 400 x 400 um monitor corner leaves 8.83 mm\ :sup:`2` of the core. The
target of 53% leaves about 0.59 mm\ :sup:`2` for standard cells after scan
and repair.

======================  =========================================================
region                  contents
======================  =========================================================
north edge              banks 0 to 2, R0, pins down, from the west edge, ending
                        at least 150 um west of the monitor corner
south edge              banks 5 to 7, MX, pins up, from the west edge
east edge               bank 3 (R0) above bank 4 (MX), facing a channel of about
                        250 um that opens to the table unit and the east pads
west strip              the ``in_clk`` domain (capture registers, FIFO entries
                        and their clock gates) in a fenced strip 90 um wide
                        along the west edge, between the two west banks
west middle             the FIFO's read side, the line buffers, the predictor
centre                  table unit, selector, model and coder
east channel            packer, output FIFO and output registers
north-east corner       400 x 400 um kept free of cells and signal wires
======================  =========================================================

The vertical stack-up on the east side is the north row (626.7 um), a gap of
120 um, bank 3 (626.7 um), the channel (about 250 um), bank 4, a gap of
120 um and the south row, 2,997 um in all. Bank 3 overlaps bank 2 by about
220 um in x, and bank 4 overlaps bank 7 alike, so the gaps carry the pins of
banks 2 and 7 that face the backs of banks 3 and 4.

Pad ring
--------

The ring holds 78 pads: 60 signal pads, five VDD and five VSS core pads, and
four IOVDD and IOVSS pairs. Input pads are on the west side, output pads on
the east, and the SPI, clock, reset and test pads on the south. The north side
carries only supply pads, west of the monitor corner. Outputs use
``sg13g2_IOPadOut30mA``, which drives 10 pF in 4.1 ns at the slow corner,
where the 4 mA pad takes 8.6 ns. The order of each side is set in the flow's
configuration.

Clocking
--------

``clk`` comes from its pad and clocks everything but the input capture and the
SPI shift register. The bank macros take a separate branch from near the root
of the tree, so that their clocks arrive 2.5 ns (at least 2.3 ns) before the
table unit's registers at the slow corner. The bank read path then has this
budget:

==========================================  ==========
item                                        time (ns)
==========================================  ==========
period                                      11.76
setup uncertainty                           -0.35
bank clock advance                          +2.50
bank clock to output, 9.2 ns with 5% OCV    -9.66
OCV on a bank branch of about 1.0 ns        -0.10
wire to the table unit, about 2.0 mm        -1.0
half select, bank mux, bypass and setup     -1.9
margin                                      about 1.2
==========================================  ==========

Address and write data have about 8 ns to the bank pins. Hold into and out of
the banks holds at the fast corner, where clock to output is 3.3 ns. Until the
tree is built, the constraints state the 2.3 ns minimum as ideal latency on
the banks' clock pins, so that placement times these paths as the plan sets
them out.

The input capture flops sit beside the west pads with a local ``in_clk``
tree, because the DDR hold margin is 2 ns less the difference between the
``in_clk`` and data insertion delays. The FIFO entries are clocked later than
the rising-edge capture registers, behind the inverter, the write clock mux
and their clock gates, so a delay cell and a buffer go ahead of the capture
registers' clock and keep the input bus's registers within 0.75 ns of their
mean arrival. ``out_clk`` is forwarded from the root of the register tree, so
that it is never later than the output registers' clock.

In test mode the clock muxes pass ``clk`` to the input and SPI domains. Their
test inputs take a branch of their own from the ``clk`` pad, with one delay
cell, and not the register tree behind its delay cells. The tester's inputs
would otherwise have to meet a clock latency of over 4 ns in those domains.

Shift mode times every input against the ``clk`` pin with no hold time
(``out_ready`` against ``out_clk``, as in functional mode), and ``rst_n`` is
one of these inputs. Its removal checks are met by seven delay cells after
its pad, ahead of the whole reset tree, which the functional mode's 10 ns
bound on ``rst_n`` leaves room for. Hold on the other inputs and on the scan
links is repaired with the shift constraints after the clock tree, while the
input bus and the scan inputs keep their functional windows. The scan chains
start with the core clock's registers, because a scan input that fed an input
register would be bounded by the 10 ns crossing limit in functional mode.

Capture runs at the shift clock's 20 MHz with ``test_mode`` high and
``scan_en`` low. The sign-off modes do not include it, because in capture the
input and SPI domains run on ``clk`` and their crossings become timed paths
with no case of their own in the sign-off configuration. The fill timing check
of ``make signoff`` times it at both corners, with and without fill, from its
own constraints (``constraints/cuanza_capture.sdc``).

Buffer depths
-------------

==================  ===================  =================================================
buffer              depth                reason
==================  ===================  =================================================
input FIFO          16 entries of two    at the full DDR rate (0.941 samples a core cycle)
                    samples              it rides out a stall of about 35 cycles. Bank
                                         conflicts, which halve the core's rate, and a
                                         long resolved run (below) can overflow it
write buffer        4 updates            merging keeps runs of one key from filling it.
                                         Each bank takes one entry a cycle, so updates to
                                         different entries of one bank fill it, and it
                                         then stalls every other cycle
output FIFO         8 words              covers the output register and one cycle of pop
                                         lag, and leaves about six words for gaps in
                                         ``out_ready``
packer segments     4                    a resolved run of pending words leaves one word
                                         a cycle, while the segments and the 80-bit
                                         buffer take the new words. At the full input rate
                                         and up to 28 bits a sample, they and the input
                                         FIFO absorb a run of up to about 40 words, and a
                                         longer run stalls the pipeline about a cycle a
                                         word
==================  ===================  =================================================

Power grid
----------

The grid is a core ring on TopMetal1 and TopMetal2, TopMetal1 straps running
north to south (6 um wide at a 50 um pitch) and TopMetal2 straps running east
to west (8 um wide at a 100 um pitch), fed only from the ten core supply pads.
Metal1 rails serve the rows, and Metal5 stripes cross the macros' Metal4
supply pins (VDD!, VDDARRAY!, VSS!). Each TopMetal1 strap meets every rail
through a via stack of two columns of cuts, aligned to the routing tracks,
because stacks as wide as the strap close the vertical tracks of Metal2 and
Metal4 under it every 25 um. TopMetal2 lines wider than 5 um keep
5 um from a neighbour that runs beside them for over 50 um. Signals use
Metal1 to Metal5.

The static drop limit is 2% per rail at 1.25 times the workload's power.
Static drop is linear in current, so the limit at the workload's power is
1.6%.

Fill
----

Metal fill is drawn on datatype 22 of Metal1 to Metal5, TopMetal1 and
TopMetal2 after the seal ring, in the top cell of the GDS, and Activ fill
beside the cells' device layers. A grid of 4.99 um boxes at 2.0 um spacing
covers open areas, and strips along each layer's routing direction, 1.0 to
4.99 um wide and at most 5.0 um long, fill the gaps between wires, 0.42 um
from drawn metal. TopMetal1 and TopMetal2 take 5 x 10 um boxes at 3 um
spacing, 5 um from drawn metal. A 200 um tile takes no more strips once its
metal reaches 55%, below the maxima for the die and the window. GatPoly needs
no fill. Every shape keeps the PDK's fill width, length and space rules.

The monitor corner is the box from (2,939.84, 2,937.74) to (3,339.84,
3,337.74) um, the placement blockage of the final DEF. It holds metal fill on
the seven metal layers (GDS layers 8, 10, 30, 50, 67, 126 and 134, datatype
22), and no Activ or GatPoly fill. No fill shape crosses its edge, and fill
outside keeps the layer's fill clearance from it (0.42 um on Metal1 to
Metal5, 5.0 um on TopMetal1 and TopMetal2, 1.5 um for Activ). When the
monitor is placed, the fill in the box is removed by deleting every datatype
22 shape of those layers inside it. The fill around the box is dense enough for
the density windows to pass without the fill inside it. With that fill
deleted from the layout of commit e3b242e, the PDK's density check passed
every rule, the lowest windows being 30.3% on Metal2 and 33.2% on Metal1
against a minimum of 25%.

Spare cells
-----------

Clusters of spare cells (two NAND2, two NOR2, two inverters, a MUX2, two
flops and their tie cells) are placed after detailed placement, so that every
standard cell lies within 250 um of a cluster's centre. Every spare input is
tied low, the flops stay out of the scan chains, and repair may not touch the
gates and tie cells.

Freeze
------

The RTL and its file list (``design.json``) are frozen as of commit ab939fa,
the last to change them. The outline is frozen with them:

==================  =========================================================
item                frozen value
==================  =========================================================
die                 3,680 x 3,680 um
core                (340, 340) to (3,339.52, 3,337.54) um, 2,999.52 x
                    2,997.54 um, aspect ratio 1.001
utilization         54.2% by the formula above on the final layout
macros              placed as in the floorplan table above
pad ring            78 pads in the order of the flow's configuration
monitor corner      400 x 400 um at the north-east corner of the core
==================  =========================================================

A later change to the RTL needs a reason from a report, a review or a
failing test. It is made as an ECO on the routed layout, or it starts a new
full pass from synthesis, and is recorded with its reason.
