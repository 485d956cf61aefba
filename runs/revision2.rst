Revision 2
==========

Revision 2 mends the input FIFO's view of the core's reads, times
``scan_en`` and the SPI write against ``spi_cs_n``, and takes the grade's
ideal bank clock advance from its flow setting. The RTL and bench change is
``eco/revision2.patch``, applied over revision 1's patched sources into
``build/revision2/src``. The 85 MHz part (``cuanza``) and the 100 MHz grade
(``cuanza100``) are laid out in full from those sources, each at eight
threads in about eight minutes.

Input FIFO
----------

The write side decided full on a two-flop copy of the read pointer clocked
by the inverted ``in_clk``. Only ``in_clk`` edges refresh such a copy, so
after a stop the first two falling edges compared with the pointer of
before the stop. The testbench's restart sweep on revision 1::

  in_clk stopped low after a burst of 64: samples lost after the restart:
  register 09 reads 0002, expected 0000

After a soft reset in an overflow the copy followed the flush two falling
edges late, and the drops in the crossing were counted after the clear::

  phase step 0 of 8: OVERFLOW_COUNT reads 9 and STATUS 0580 after the clear

A first mend captured the pointer in one flop at the rising edge, half a
period before the falling edge that writes the pair. It mended a stop at
the low level, but the sign-off command refuses a synchronizer of fewer than
two stages (``stages is 2 or more``), and no two-stage synchronizer can see
a read that happens while ``in_clk`` stands still before the first falling
edge after the restart. The synchronizer now takes the pointer at a falling
edge and again at the next rising edge, so a pair compares with the pointer
of one period earlier, and the interface asks for the first pair after a
stop to be empty. Revision 1 needs two empty pairs after a stop at either
level.

The soft reset's flush now steps from the soft reset's own edge, and drops
that reach the core in the soft reset's cycle and the cycles after it are
not counted. The mask first lasted 10 cycles; with ``in_clk`` at 100 ns the
testbench then read ``OVERFLOW_COUNT reads 2 and STATUS 0580 after the
clear``, so it lasts 2,047 cycles, which no real overflow can fall into
because nothing stalls before a frame's first sample.

The checks are part of the bench's ``+test=overflow`` run, since the
sign-off command allows twelve runs: restarts at 14, 15 and 16 pairs and
after an overflow, stopped low and high for 20 us, and soft resets at eight
phases against a 25 ns ``in_clk``, eight at 100 ns and four at 1 us. The run
fails on revision 1 and on the 10-cycle mask, and passes with seeds 1 to 4;
the twelve runs took 18 s together in Verilator.

Ideal bank clock advance
------------------------

The functional constraints now state the advance that the flow's
``BANK_CLOCK_ADVANCE`` sets, so the grade's placement and repairs before the
tree see the banks 3.4 ns early, as the tree builds them: the tree step added
delay cells to 3.408 ns, and the final timing report reads 3.385 ns (2.70 ns
at 85 MHz, where 2.5 ns is set).

Layouts
-------

=====  ======================================  ==========================================
run    change                                  result
=====  ======================================  ==========================================
t1     one-flop capture, ``scan_en`` free in   shift setup -18.717 ns at ``scan_out[0]``
       shift and capture, delay cells after    (grade -16.404 ns); 8 delay cells for
       its pad (six threads)                   ``scan_en`` (grade 10)
t2     scan output gates on the pad's side of  sign-off slack, crossings, clocks, sdc and
       the delay cells, fill keep-away at      constrained passed on both (85 MHz setup
       85 MHz, the grade with the two-stage    +0.265 ns, hold +0.078 ns)
       synchronizer
t3     two-stage synchronizer at 85 MHz too,   85 MHz fill timing check: its crowded-fill
       no overflow pulse in the soft reset's   case did not fail, worst setup 0.000 ns at
       cycle                                   lockup latches; SPI race check: the 2 ns
                                               bad case did not fail (+2.253 ns)
t4     2,047-cycle mask, pairs in the second   two lockup latches still at 0.000 ns
       stage's domain
t5     lockup latches on no first stage's      in_clk group +1.41 ns; sign-off setup
       clock                                   +0.311 ns and hold +0.063 ns at 85 MHz,
                                               +0.021 ns and +0.101 ns in the grade
=====  ======================================  ==========================================

In t1 the scan output gates took ``scan_en`` from the enable tree at the
last flop's place, behind the new delay cells, while the first bit of an
unload must reach ``scan_out`` within the cycle in which the tester raises
``scan_en`` (0 to 40% of the period in, 40% out). Each gate now takes
``scan_en`` from its pad, ahead of the delay cells, and sits beside its
output pad.

In t3 the lockup latch after each synchronizer pair took the first stage's
clock, the inverted ``in_clk``, and in the functional mode borrowed at zero
slack. That left the fill timing check's bad case, fill crowded around the
worst setup path, with nothing to break. The pairs now go with the second
stage's domain (t4), and the scan reorder no longer hands a latch the leaf
of a first stage (t5).

The SPI write race has more slack at 85 MHz than on release 2.0's base
(+0.450 ns), because the shift-mode hold repair now delays ``spi_cs_n`` as a
tester input. Its bad case moves ``spi_cs_n`` 20 ns ahead of the edge.

Sign-off
--------

The call of ``make signoff SIGNOFF_FLAGS=--record`` started at commit
83e85d9 ran the whole sign-off of t5's 85 MHz layout (GDS SHA-256
f3ac3024...) in 2 h 45 min, with the density deck alone taking 66 minutes::

  FAIL  electrical   19 of 28 items passed, 2044 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_6__0591_/X 10 (at most 8)
  SIGNOFF FAIL cuanza (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The leaf drives the five second stages of the read pointer synchronizer, a
capture delay cell and four of the lockup latches ahead of the pairs. The
scan reorder gives a latch the leaf of the run's last flop while that leaf
has room, else the nearest leaf of a flop of the run; a run that holds only
a pair has no other in_clk leaf, so the latches went on the full one. The
fix, a leaf of the same tree with room, changes the layout and so waits for
the next runs; the miss stands in ``signoff/pending``. Every other check
passed: setup +0.311 ns, hold +0.063 ns, shift setup +3.727 ns, DRC 0, LVS
25 of 25, mutants 29 of 30 and 17 of 20. The own checks that follow all
passed: fill timing +0.078 ns at the slow corner (own extraction), the SPI
write race +2.189 ns at the fast corner, current density 26.1%, spare cells
227.3 um worst, decap in all 14,267 gaps, the strict antenna deck 0
markers in 31 rules. The run's bench, gate-level and
mutant runs were those before commit 9b0bb2c, which changes only the
stimulus timing of the overflow run's soft reset sweep.

The grade's call of ``make signoff-100 SIGNOFF_FLAGS=--record`` started at
commit 9b0bb2c and did not end in this work. Its sign-off run had passed 20
checks (setup +0.021 ns, hold +0.101 ns) and failed electrical::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer15881/X 304.2 fF (at most 300)
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_3__0591_/X 9 (at most 8)

The own checks, run beside it into ``build/own100``, passed but for the fill
timing check, whose own extraction reads the bank inputs tighter than the
sign-off run's::

     mode  corner  setup before  setup after
     func    slow        -0.046       -0.126

The path runs from the write buffer's ``slot_valid[2]`` to bank 4's enable,
the class that the fill keep-away was made for. The SPI write race had
+0.274 ns at the fast corner. The grade's layout needs another iteration,
and its strict antenna check had not ended.

Second layouts
--------------

The scan reorder now gives a lockup latch whose run has no leaf with room
the nearest leaf with room below the full leaf's parent, reached through
buffers only, so that it keeps the clock edge and no gate lies between. At
85 MHz two of the four latches moved to a sibling leaf without loads, and
the ``in_clk`` leaf drives 8 pins (t6). The 85 MHz part needs nothing else:
sign-off's electrical check passed on its quick run, with setup +0.305 ns
and hold +0.068 ns (+0.311 ns and +0.063 ns on t5).

The grade's second layout (t6) read setup -0.075 ns at the slow corner on
the stage's own extraction, again from the write buffer to bank 4's enable,
with two weak gates on the long enable net taking 1.15 ns and 1.05 ns. The
routed ECO stage gained a setup pass at the slow corner for the functional
and BIST modes, which repairs on the routed wires and routes the touched
nets again. Its first run made things worse::

  [INFO RCX-0910] Routed: setup slack -2.839, total -82.915, hold slack -0.246
  mode func, slow corner, after: worst slack max -2.831

The repair extracts every net itself and took each port net with its bond
pad's metal, about 1.9 pF, so every input and clock port arrived 2 ns late,
and it resized 64 cells against misses that sign-off does not see. The
stage now takes the bond pads off their port nets, clock ports included,
while it repairs, and starts again from the router's own database. Its
extraction has no capacitance factor for the slow corner and read the worst
paths 0.19 ns better than the stage's timing (0.114 ns against -0.075 ns),
so the grade asks it for 0.45 ns where the stage wants 0.25 ns (t7).

The repair then resized and swapped cells on the enable path and left
setup at +0.189 ns on the stage's timing. The decap check found one gap of
four sites that the repair had opened and filled with filler cells, so the
stage now gives such gaps decap cells (t8).

=====  ======================================  ==========================================
run    change                                  result
=====  ======================================  ==========================================
t6     lockup latches on a sibling leaf        85 MHz: ``in_clk`` leaf at 8 pins,
                                               electrical passed; grade: -0.075 ns
                                               before the routed ECO
t7     routed setup ECO in the grade, bond     grade +0.189 ns (stage), +0.175 ns
       pads off the port nets, 0.45 ns asked   (sign-off slack), fill timing check
                                               +0.146 ns with fill; one gap without
                                               decap
t8     decap in the gaps that the ECO opens    grade: decap in all 13,823 gaps, slacks
                                               as in t7
=====  ======================================  ==========================================

Sign-off of the second layouts
------------------------------

The call of ``make signoff SIGNOFF_FLAGS=--record`` started at commit
574814c rebuilt t6's 85 MHz layout (GDS SHA-256 a70a80bc...) and ran the
whole sign-off in 1 h 57 min::

  PASS  electrical   28 of 28 items passed, 662 s
  PASS  slack        63 of 63 items passed, 666 s
  PASS  drc          3 of 3 items passed, 6140 s
  PASS  mutants      2 of 2 items passed, 6605 s
  SIGNOFF PASS cuanza: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.305 ns at the slow corner, hold +0.068 ns at the fast corner and
shift setup +3.727 ns; LVS matched 25 of 25, and the bench, mutants (29 of
30 and 17 of 20) and coverage are those of t5. The own checks that follow
passed: fill timing +0.069 ns at the slow corner with the fill (own
extraction), the SPI write race +2.189 ns at the fast corner, current
density 26.0%, spare cells 227.3 um worst, decap in all 14,273 gaps, and
the strict antenna deck 0 markers in 31 rules.
Later commits change the grade's settings, the routed ECO stage, which
repairs nothing on this layout, and the decap step's instance names; the
layout rebuilt from commit 0470f13 gave the same GDS byte for byte.

On the grade's t8 layout (GDS SHA-256 e5e3fd19...) the own checks passed in
calls of their own: fill timing +0.146 ns at the slow corner with the fill
(+0.182 ns without), the SPI write race +0.281 ns at the fast corner, spare
cells 225.5 um worst, decap in all 13,823 gaps, the strict antenna deck 0
markers, and the four-state, scan, BIST, TopMetal2 and floorplan checks.
The sign-off command's run of its electrical, slack, clocks, crossings, sdc
and constrained checks passed all six (setup +0.175 ns, hold +0.098 ns).

The grade's whole sign-off run on record (``make signoff-run`` with the
grade's settings and ``SIGNOFF_FLAGS=--record``, started at commit 0470f13
when the 85 MHz call reached its own checks) took 2 h 7 min and passed every
check but one::

  PASS  slack        63 of 63 items passed, 2200 s
  PASS  drc          3 of 3 items passed, 7204 s
  ERROR routing      4 of 5 items passed, 7634 s
          error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL cuanza100 (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing check runs the router's rule checker over the layout in tiles,
one after another, and its fourth tile (46-1) ran past its time-out; the
85 MHz run's tile of the same name took 39 minutes. Setup was +0.175 ns,
hold +0.098 ns, power 142.5 mW, bench 17 of 17, LVS 25 of 25 and DRC 0.
The grade's configuration now has ``patience = 3``. A second whole run on
record, started at commit 9125cb4 with ten jobs, had passed 25 checks after
69 minutes, and its routing check was on its third tile (the first two took
18 and 23 minutes), when it was stopped, because it could not end within
this work.

The third whole run on record came from one call of ``make signoff-100
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``, started at commit 5729b1e, with
nothing else running beside it. The call rebuilt the layout, the same GDS
byte for byte (e5e3fd19...), and the sign-off run passed in 43 minutes::

  PASS  slack        63 of 63 items passed, 185 s
  PASS  lvs          25 of 25 items passed, 2278 s
  PASS  drc          3 of 3 items passed, 2512 s
  PASS  routing      5 of 5 items passed, 2568 s
  SIGNOFF PASS cuanza100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routing check's four tiles took 7, 9, 9 and 11 minutes (37, 37-1, 46,
46-1), against the 30 minutes that the first run's tile 46-1 ran past
beside the 85 MHz call's own checks. Setup +0.175 ns, hold +0.098 ns,
output setup +0.495 ns, shift setup +3.432 ns, power 142.5 mW, IR drop
0.41% on VDD at the workload's power, mutants 29 of 30 and 17 of 20; the
figures on record are the first run's, unchanged. Every own check of the
call passed: fill timing +0.146 ns at the slow corner with the fill
(+0.182 ns without), the SPI write race +0.281 ns at the fast corner,
current density 29.7% at 1.25 times (VSS, Metal1, at a decap cell), spare
cells 225.5 um, decap in all 13,823 gaps, and the scan, BIST, four-state,
TopMetal2, floorplan and strict antenna checks.

