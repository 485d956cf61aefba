Cuanza-HLC integration notes
============================

Cuanza-HLC is delivered as one flat chip, ``cuanza_chip``, in IHP SG13G2: a
die of 3,680 x 3,680 um with its seal ring, a ring of 78 pads on 70 x 70 um
bond pads, and a core of 2,999.52 x 2,997.54 um at (340, 340) um that holds
30,352 synthesized cells and ten SRAM macros. The core clock runs at 85 MHz. The
function, the ports and the registers are defined in the Cuanza-HLC
specification and the Cuanza-HLC interface description. These notes give what
is needed to place, supply, clock and test the chip.

These notes are of revision 2, a full-mask layout of revision 1's function
with the input FIFO's crossing mended (Cuanza-HLC interface description,
section Revisions), built by ``make`` from the committed files. It keeps the
die, pad ring, pad order, pin list, core outline, floorplan and clock plan
of the earlier releases, so the board and the procedures below are those of
release 1.1 and 2.0. Firmware tells the revisions apart by reading
``REVISION``. Release 2.0 (revision 1, a metal-only change of release 1.1,
GDS SHA-256 84e43455...) was built at commit 95a413d, and release 1.1 at
commit 91c0f91. The figures below are of revision 2 unless a sentence names
another layout.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``, and fails unless the layout's GDS and DEF are the files that
the last sign-off run read. Nothing there is committed except the pin list
(section Pins). The target depends on the layout's files, so it rebuilds
whatever a new layout or a new sign-off run changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``cuanza_chip.gds``
     - the final GDS with pad ring, bond pads, seal ring and fill, copied from
       the layout. The manifest holds its SHA-256, and the target fails unless
       it equals the one that the sign-off run read.
   * - ``cuanza_chip.lef``
     - abstract of the die: the 64 ports as bond pad pins on TopMetal2 (the
       supplies with one pin on each of their pads) and the obstructions of
       every layer in use
   * - ``netlist/cuanza_chip.v``
     - logic netlist, without supply pins and without cells that have no
       logic function: fill, decap, antenna diodes, pad fillers, corners and
       bond pads. Spare cells, tie cells and every pad cell stay in.
   * - ``netlist/cuanza_chip_physical.v``
     - every placed instance, with supply pins, for LVS and power analysis
   * - ``lib/cuanza_chip_CORNER.lib``
     - timing model of the chip in functional mode at slow_1p08V_125C,
       typ_1p20V_25C and fast_1p32V_m40C, each written in a session that
       loads only that corner
   * - ``spef/cuanza_chip_CORNER.spef``
     - parasitics of every routed signal net at the same three corners
   * - ``sdc/cuanza_MODE.sdc``
     - the constraints of the modes func, shift, capture and bist, as
       committed. Capture is not a sign-off mode, but the shift mode leaves
       ``scan_en`` free, so the sign-off run times each flop's functional
       path with the capture mode's clocks, and the project's own fill
       timing check times the capture mode itself.
   * - ``pin_list.csv``, ``pin_list.rst``
     - the pad list (section Pins)
   * - ``power_grid/results.txt``
     - static IR drop and current density at 1.25 times the workload's power,
       per rail and layer, worst first, and in ``current_density.log`` the
       output of the project's own check
   * - ``monitor_corner.txt``
     - what lies in the monitor corner (section Monitor corner)
   * - ``tests/scan_chains.tsv``
     - the order of every scan chain, flop by flop
   * - ``tests/scan_shift.log``, ``tests/bist_gate.log``
     - the scan shift and BIST simulations of the final netlist, each with its
       run on a bad input
   * - ``manifest.txt``
     - the commit, the sign-off run and its verdict, and the SHA-256 of every
       file above (``sha256sum -c manifest.txt`` in the folder)

The timing models are written from the functional constraints without the
board's driver and load, because the driver would count into every arc and
the load is an index of the model's tables. They keep the constraints' 5%
derates, so an integration that adds its own derates counts them twice. Path
exceptions with ``-to`` or ``-through`` (the clock-domain crossings) are left
out of the models. The parasitics come from the layout tool's extraction with
the PDK's OpenRCX rules and the cut resistances of the technology LEF. The
rules hold one model, so the slow and fast files scale its capacitance by
1.12 and 0.88, as the sign-off run does for its own corners. The 60 port nets
join each pad to its bond pad by abutment and hold no wire, so they are left
out, as in the sign-off run, and keep the pad pins' own loads. On release
1.1's layout the extraction's total wire capacitance was 457.7 pF at the
typical corner, 4.2% above the 439.1 pF of the sign-off run's own
extraction. The views of revision 2 were not written in this release's runs.

The constraints use only standard SDC commands. ``cuanza_bist.sdc`` sources
``cuanza_func.sdc`` from its own folder, so the two files must stay together.
The functional constraints state the bank clock advance as ideal latency
until ``::clock_tree_built`` is set, and take it from the environment
variable ``BANK_CLOCK_ADVANCE`` (2.5 ns at 85 MHz, 3.4 ns in the speed
grade). A timing run on the routed netlist sets ``::clock_tree_built`` to 1
before reading them and propagates every clock, and then needs no such
variable.

Pins
----

The pad list is generated from the final DEF by ``scripts/pin_list.py`` and
committed as the Cuanza-HLC pin list (``doc/pin_list.rst``). It gives every
pad with its side, its order along the side, the centre of its bond pad, its
pad cell, its direction and its function. ``make views`` fails when the
committed list differs from the one it builds.

======  =============  =============  =========================================
side    signal pads    supply pads    signals
======  =============  =============  =========================================
west    19             4              ``in_clk``, ``in_valid``, ``in_first``,
                                      ``in_data[15:0]``
east    27             4              ``out_clk``, ``out_valid``,
                                      ``out_ready``, ``out_data[23:0]``
south   14             4              ``clk``, ``rst_n``, SPI, ``test_mode``,
                                      ``scan_en``, ``scan_in[2:0]``,
                                      ``scan_out[2:0]``
north   0              6              none
======  =============  =============  =========================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. Every port
is a pad, and every pad reaches its bond pad by abutment. The
bond pads are the only place where the chip is contacted.

Supplies
--------

=========  ========  =====  ===========================================
supply     nominal   pads   pads (side and order in the pin list)
=========  ========  =====  ===========================================
``VDD``    1.2 V     5      west 12, south 7, east 18, north 1, north 5
``VSS``    0 V       5      west 10, south 9, east 16, north 2, north 6
``IOVDD``  3.3 V     4      west 23, south 1, east 31, north 3
``IOVSS``  0 V       4      west 1, south 18, east 1, north 4
=========  ========  =====  ===========================================

The timing corners span ``VDD`` from 1.08 to 1.32 V and ``IOVDD`` from 3.0 to
3.6 V, at 125 C and -40 C. ``VDD`` and ``VSS`` feed the core ring and the
power grid (TopMetal1 straps north to south, TopMetal2 straps east to west,
Metal5 stripes over the macros and Metal1 rails in the rows). The grid takes
current only from the ten core supply pads, so every one of them must be
bonded. ``IOVDD`` and ``IOVSS`` supply only the pad ring.

Power-up and resets
-------------------

Every flop is reset asynchronously, so no clock needs to run while a reset is
asserted. The chip is started as follows:

1. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n``
   high while ``VDD`` and ``IOVDD`` ramp.
2. Start ``clk``. Keep ``rst_n`` low for at least 100 ns after both supplies
   are stable.
3. Release ``rst_n`` with ``clk`` running. The ``clk`` domain is out of reset
   within 3 ``clk`` cycles.
4. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises, and give
   at least 4 rising ``in_clk`` edges with ``in_valid`` low before the first
   sample.
5. Configure the frame over SPI and write ``START``.

============================  ===============================  ======================
reset                         clears                           minimum length
============================  ===============================  ======================
``rst_n`` low                 every flop of the ``clk``,       100 ns
                              ``in_clk`` and ``spi_sclk``
                              domains, the configuration too
``SOFT_RESET`` (``CONTROL``   the pipeline, the FIFOs, the     one ``clk`` cycle,
bit 1)                        frame state, the sticky flags    made by the chip
                              and the counts
``spi_cs_n`` high             the SPI shift register and the   100 ns
                              read data
============================  ===============================  ======================

The rules behind these lengths, what each reset keeps and the outcome of a
reset in mid-traffic are given in the Cuanza-HLC interface description,
section Resets, and the Cuanza-HLC specification, section Resets.

Clocks and timing at the pins
-----------------------------

Every budget below holds at the chip's pins, for the board load of the
section Board load.

============  ======================  ========================================
clock         period                  source
============  ======================  ========================================
``clk``       11.764 ns (85 MHz),     ``clk`` pad
              50 ns in scan shift
``in_clk``    25 ns or longer, 50%    the readout FPGA, both edges used
              duty cycle
``spi_sclk``  100 ns or longer        the SPI master, running only during
                                      a transfer
``out_clk``   that of ``clk``         ``clk`` forwarded to the ``out_clk`` pad
============  ======================  ========================================

``in_clk`` and ``spi_sclk`` are asynchronous to ``clk``. With ``test_mode``
high, ``clk`` clocks every domain.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - signals
     - clock
     - timing at the pins
   * - ``in_data[15:0]``, ``in_valid``, ``in_first``
     - ``in_clk``, both edges
     - change 2.0 to 5.0 ns after each edge and are captured at the next edge
   * - ``out_data[23:0]``, ``out_valid``
     - ``out_clk``, rising
     - valid at least 4.7 ns before the next rising edge of ``out_clk`` and
       held until the edge (output delay 4.7 ns, hold 0 ns)
   * - ``out_ready``
     - ``out_clk``, rising
     - may change 0 to 4.7 ns after a rising edge of ``out_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``, rising
     - change 0 to 45 ns after a rising edge
   * - ``spi_miso``
     - ``spi_sclk``, rising
     - valid at most 55 ns after a rising edge
   * - ``scan_en``, ``scan_in[2:0]``
     - ``clk``, rising
     - change 0 to 40% of the period after a rising edge; ``scan_en`` is
       high to shift and low for a capture
   * - ``scan_out[2:0]``
     - ``clk``, rising
     - valid at least 40% of the period before the next rising edge, and held
       until the edge
   * - ``test_mode``
     - none
     - held for the whole of a mode: low in func and bist, high in shift and
       capture, with ``scan_en`` low in func and bist
   * - ``rst_n``
     - none
     - asserted asynchronously, and in scan shift timed like the tester's
       other inputs

``out_clk`` is ``clk`` passed through a clock-as-data cell beside its pad
and leaves through the same pad cell as the data, from the root of the
register tree, so it is never later than the output registers' clock. A word
moves at a rising edge of ``out_clk`` where ``out_valid`` and ``out_ready``
are both high. ``out_ready`` selects a hold mux in front of each output
register. The chip's worst setup paths start at pins: ``in_valid`` to its
capture register, then ``out_ready`` to the output registers. The SPI rules
on transfer length, the first edge after ``spi_cs_n`` falls and the gap
between transfers are given in the Cuanza-HLC interface description, section
SPI.

The whole sign-off run on record of revision 2's layout (the call of ``make
signoff SIGNOFF_FLAGS=--record`` started at commit 574814c) measured these
slacks at the pins, with 5% derates:

======================================  =============  ===========
check                                   corner         slack (ns)
======================================  =============  ===========
``out_ready`` to the output registers   slow           +0.492
output delay, worst ``out_data`` bit    slow           +2.196
``out_data`` output hold                slow           +1.759
``out_data`` output hold                fast           +0.373
======================================  =============  ===========

Board load
----------

The constraints of every mode time the pins against this board:

==============  ===============================================================
pins            assumed
==============  ===============================================================
every output    a load of 10 pF (``set_load 10.0``)
every input     driven by a cell of ``sg13g2_buf_4`` strength
                (``set_driving_cell``)
==============  ===============================================================

``sg13g2_IOPadOut30mA`` drives 10 pF in 4.1 ns at the slow corner. At that
load the layout's final timing report gives an output transition of 2.55 ns
at the slow corner, over the 1.2 ns limit of the pad's own Liberty. The
sign-off run holds the board-facing pad pins to the range of their delay
tables instead of that limit. A load above 10 pF, or a driver weaker than
``sg13g2_buf_4``, lies outside the timing that was checked.

Monitor corner
--------------

The north-east corner of the core is kept for the radiation and process
monitor. Its box is the placement blockage of the final DEF:

===================  ===================================
item                 value
===================  ===================================
lower left corner    (2,939.84, 2,937.74) um
upper right corner   (3,339.84, 3,337.74) um
size                 400 x 400 um
===================  ===================================

The box holds no cell and no signal wire, and no Activ or GatPoly fill. The
power grid crosses it: ``VDD`` and ``VSS`` straps on TopMetal1 and TopMetal2,
joined by TopVia2. Metal fill covers it on Metal1 to Metal5, TopMetal1 and
TopMetal2 (GDS layers 8, 10, 30, 50, 67, 126 and 134, datatype 22). No fill
shape crosses the box's edge, and the fill outside keeps its layer's fill
clearance from it (0.42 um on Metal1 to Metal5, 5.0 um on TopMetal1 and
TopMetal2, 1.5 um for Activ). ``build/views/monitor_corner.txt`` lists these
shapes by layer.

When the monitor is placed, the fill in the box is removed by deleting every
datatype 22 shape of those seven layers inside it, and the merged GDS is
checked again. The density windows around the corner do not depend on that
fill: with it deleted from the layout of commit e3b242e, the PDK's density
check passed every rule (lowest windows 30.3% on Metal2 and 33.2% on Metal1,
against 25%). Metal1 to Metal5 are free for the monitor's own wiring, and the
TopMetal1 and TopMetal2 straps stay in place.

Scan test
---------

Three scan chains cover every flop but the spare cells' flops. Shift runs at
20 MHz with these straps:

==============  ========  ============================================
pin             value     effect
==============  ========  ============================================
``test_mode``   1         ``clk`` clocks the ``in_clk`` and ``spi_sclk``
                          domains, the clock gates are open and
                          ``rst_n`` drives every reset directly
``scan_en``     1         shift (0 for capture)
``rst_n``       1         no reset during shift
``clk``         50 ns     shift clock
==============  ========  ============================================

=====  ==============  ===============  ======  ============================================
chain  input           output           flops   clock domains
=====  ==============  ===============  ======  ============================================
0      ``scan_in[0]``  ``scan_out[0]``  1,618   ``clk``
1      ``scan_in[1]``  ``scan_out[1]``  1,617   ``clk``
2      ``scan_in[2]``  ``scan_out[2]``  1,618   ``clk`` (901), inverted ``in_clk`` (592),
                                                ``spi_sclk`` (100), ``in_clk`` (25), with 8
                                                lockup latches between them
=====  ==============  ===============  ======  ============================================

The first bit shifted in appears at ``scan_out`` after as many shifts as the
chain has flops. ``scan_out`` is the last flop's output gated by ``scan_en``,
so it reads 0 outside shift. ``build/views/tests/scan_chains.tsv`` gives the
order of every chain. The ``in_clk`` run of chain 2 holds the read pointer
synchronizer's pairs, whose first stage takes the inverted ``in_clk`` and is
followed by its own second stage, with a lockup latch ahead of each pair. In
the call of ``make signoff`` started at commit 574814c the shift simulation
of the final netlist compared 2,130 bits on each chain with no error, and
reported a failure on the same netlist with one link of chain 1 cut. 4,853
of the 4,961 flops are on the chains; the 108 left off are the spare cells'
flops.

Memory BIST
-----------

The BIST runs March C- on all ten macros at once at the core clock, in the
functional mode with ``test_mode`` and ``scan_en`` low. It is started and read
over SPI, where each transfer is 24 bits: a write flag, the 7-bit address and
16 data bits.

====  =============================  ===========  ===============================================
step  transfer                       word         result
====  =============================  ===========  ===============================================
1     write ``CONTROL`` (0x01),      0x810004     accepted when no frame is active, the write
      ``BIST_START`` (bit 2)                      buffer is empty and no BIST runs
2     wait                                        20,480 access cycles and a few guard cycles,
                                                  about 241 us at 85 MHz
3     read ``STATUS`` (0x08)         0x080000     bit 3 ``BIST_BUSY`` low and bit 4
                                                  ``BIST_DONE`` high when the run has ended,
                                                  bit 9 ``BIST_REFUSED`` high if the start was
                                                  refused
4     read ``BIST_FAIL`` (0x0C)      0x0C0000     0x000 when every macro passed. Bits 0 to 7
                                                  flag banks 0 to 7, bits 8 and 9 the line
                                                  buffers.
5     write ``CONTROL``,             0x810008     clears ``BIST_DONE`` and the other sticky
      ``CLEAR_STATUS`` (bit 3)                    flags
====  =============================  ===========  ===============================================

``BIST_FAIL`` is cleared when a ``BIST_START`` is accepted and by ``rst_n``.
A read returns the status as it stood 1 to 3 ``clk`` cycles after
``spi_cs_n`` fell. ``STATUS`` bit 5 (``BIST_FAIL_ANY``) is the OR of the ten
flags.

In the call of ``make signoff`` started at commit 574814c the gate-level
simulation of the final netlist ran the BIST after traffic and a second
time:

======================================  ================  ====================
case                                    ``BIST_FAIL``     verdict
======================================  ================  ====================
no fault                                000, then 000     pass
a fault in each of the ten macros in    3ff, then 000     pass
the first run
the same faults kept, 000 expected      3ff, then 3ff     fails, as it must
faults in all but line buffer 1, 3ff    1ff               fails, as it must
expected
======================================  ================  ====================

Power and the power grid
------------------------

The whole sign-off run on record gives these figures for the workload (the noise scene of 32 bands by 1,024 columns at the full input
rate), at the typical corner, with the activity of the workload simulation:

==================  ===========
part                power (mW)
==================  ===========
total               131.5
pads                91.8
macros              12.9
clock network       4.8
leakage             0.26
==================  ===========

The static IR analysis of the same run feeds ``VDD`` and ``VSS`` at their
five pads each and leaves out the pads' own current. Drop is linear in
current, so the figures at 1.25 times the workload's power are the measured
ones scaled:

======  =======================  ========================  ======
rail    drop at the workload     drop at 1.25 times        limit
======  =======================  ========================  ======
VDD     4.37 mV, 0.36%           5.46 mV, 0.46%            2%
VSS     3.22 mV, 0.27%           4.03 mV, 0.34%            2%
======  =======================  ========================  ======

The current density at 1.25 times the workload's current is at most 26.1% of
the LEF's DC limit (Metal1 on ``VSS``, at a decap cell's supply pin), against
70%.
``build/views/power_grid/results.txt`` gives every rail and layer, worst
first.

100 MHz speed grade
-------------------

The 100 MHz speed grade, ``cuanza100``, is the function of revision 2 on a
layout of its own, with the core clock and memory BIST at 10.0 ns. It keeps
the die, pad ring, pad order, core outline, monitor corner, supply pads and
pin list of the 85 MHz part, and the registers, with ``REVISION`` reading
0x0002 and ``CHIP_ID`` unchanged, so the two grades are told apart by their
marking only. Its RTL is revision 2's without change. ``make views-100``
writes its hand-off views into ``build/grade100/views``, in the same form as
those of the section Views, with the constraints ``cuanza100_func.sdc``,
``cuanza100_shift.sdc``, ``cuanza100_capture.sdc`` and ``cuanza100_bist.sdc``
(the last sources the first from its own folder). For release 3.0 they were
written from the release run of commit ea9fca7: 22 files, whose manifest
gives the GDS SHA-256 40b6d58c... as signed off.

The clock figures, slacks at the pins, fill and power below are those of
the layouts of release 2.0 (85 MHz) and release 3.0 (100 MHz). Revision 2
keeps their clock plans, and its own figures are in the README's section
100 MHz speed grade and in the revision 2 run record.

What differs between the grades:

==========================  ======================  ========================
item                        85 MHz part             100 MHz grade
==========================  ======================  ========================
``clk``, func and bist      11.764 ns               10.0 ns
``out_clk``                 85 MHz                  100 MHz
bank clocks, slow corner    1.56 ns after the       1.60 to 1.64 ns after
                            ``clk`` pin             the ``clk`` pin
table unit's registers      4.05 ns                 4.79 to 6.00 ns
``out_clk`` leaves          after the register      after two of the delay
                            tree's delay chain      chain's six cells and a
                                                    delay cell
metal fill                  0.42 um from every      2 um from the wires of
                            wire; revision 2: 2 um  1,172 critical nets
                            from critical nets
==========================  ======================  ========================

The pin budgets of the section Clocks and timing at the pins hold for the
grade with its own period. Its final layout (``make grade100-layout`` at
commit 4aec9b1, GDS SHA-256 40b6d58c...) has these slacks at the pins, with
5% derates, from the layout tool's extraction without fill:

======================================  =============  ===========
check                                   corner         slack (ns)
======================================  =============  ===========
input bus, setup                        slow           +5.422
input bus, hold                         fast           +1.579
``out_ready`` to the output registers   slow           +0.780
``out_ready``, hold                     fast           +0.856
output delay, worst ``out_data`` bit    slow           +0.774
``out_data`` output hold                fast           +0.654
SPI inputs, hold                        fast           +0.427
======================================  =============  ===========

In scan shift the tester must hold ``in_data``, ``in_valid``, ``in_first``
and ``spi_mosi`` low and ``spi_cs_n`` high, because the grade's shift-mode
timing holds them by case analysis and no shift hold delay was put on their
functional paths. In scan capture it must not change them within 8 ns after
a rising edge of ``clk`` at the pins (``cuanza100_capture.sdc``). The scan
procedure of the section Scan test is otherwise the same.

The grade's metal fill differs from the 85 MHz part's: it keeps 2 um away
from the wires of the 1,172 nets on setup paths within 1.0 ns of the period
(slow corner, without fill), on their own metal layer and the layers next to
them, and passes the PDK's density rules. With the fill as grounded metal,
setup keeps +0.325 ns at the slow corner in the functional and BIST modes,
where fill drawn up to those wires had cost bank 5's write enable 0.84 ns.
The whole sign-off run on record of this layout ended SIGNOFF PASS
(``signoff run signoff/cuanza100.toml --record``, 29 checks passed): setup
+0.260 ns and hold +0.091 ns over every mode and corner, scan shift setup
+16.821 ns, clock slew 60.8 ps and port skew 1.106 ns.

On the workload at 100 MHz the grade draws 142.5 mW at the typical corner,
100.0 mW of it in the pads, against 131.9 mW for release 2.0 at 85 MHz. The
static drop at that power is 0.41% on ``VDD`` and 0.28% on ``VSS`` against
the 1.6% that 2% at 1.25 times the power allows (0.51% and 0.35% at 1.25
times), and the current density at 1.25 times is 25.3% of the LEF's DC
limit, against 70% (the whole run on record above, and the project's current
density check on the results of ``signoff run signoff/cuanza100.toml --only
power,ir`` on the same routed layout).

The input bus carries at most 80 Msample/s (16-bit samples at 40 MHz DDR),
0.80 a cycle at 100 MHz, so without bank conflicts the grade takes every
sample of the full input rate with margin. Bank conflicts and long resolved
runs of pending words slow the grade as they slow the 85 MHz part (Cuanza-HLC
interface, section Input bus). A rate of 85 Msample/s at the pins would need ``in_clk`` at
42.5 MHz or faster, for which the input is not timed.

Not checked
-----------

- The sign-off command's DRC with the PDK's extra rules does not count 1,029
  markers of the recommended rule Pad.fR (metal exit length from a pad
  opening) where the PDK's bond pads abut their pad cells.
- DRC and LVS do not look inside the PDK's macros and pad cells. The
  sign-off command's antenna check reads no gate area on the inputs of
  ``bondpad_70x70`` and ``sg13g2_IOPadOut30mA``. The strict antenna check of
  ``make signoff`` reads the merged GDS, pad and macro layouts included, and
  gives no marker.
- The sign-off run's timing and power leave out the fill. The project's own
  check times every mode and scan capture with the fill as grounded metal,
  where setup keeps +0.069 ns at the slow corner on its own extraction and
  hold is met. Power with fill was not computed.
- The IR analysis leaves out the pads' own current, and ``IOVDD`` and
  ``IOVSS`` were not analysed. The power figures leave out glitch power,
  because the activity comes from a simulation without cell delays.
- The RTL check proves the next state of 4,622 of 4,850 registers, and the
  other 228 rest on 64 random runs of 20,000 cycles. Mutants that the ports cannot
  show are left, and the testbench cannot observe the guard around
  ``A_BIST_EN`` at the ports.
- The timing models cover the functional mode only. The bist mode has the
  same constraints, and no model of the shift mode was written. The
  parasitics come from the layout tool's extraction, not from the sign-off
  run's.
- Scan capture (``test_mode`` high, ``scan_en`` low) is not a sign-off mode.
  The sign-off command's shift mode leaves ``scan_en`` free and so times the
  functional paths with the capture mode's clocks, and the fill timing check
  of ``make signoff`` times the capture mode itself (hold +0.066 ns at the
  fast corner without fill).
- No order between the ``VDD`` and ``IOVDD`` ramps was analysed.
