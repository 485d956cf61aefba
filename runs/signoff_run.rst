Whole sign-off runs
===================

Release 1.1
-----------

Release 1.1 is commit 91c0f91. It adds scan capture to the fill timing check
and the strict antenna check to ``make signoff``, and leaves the RTL, the
constraints of the sign-off modes and the layout scripts as they were in
release 1.0.

``make signoff SIGNOFF_FLAGS=--release`` ran once, start to end, on a fresh
clone of commit 91c0f91 beside the locked limits, in an empty build folder,
with nothing else running. It took 1 hour 49 minutes and at most 25.6 GB.
Synthesis and the layout rebuilt the GDS of release 1.0 byte for byte (SHA-256
``eda508e275127ab859e41b658169e108964d94107426de64aefa205cf82bc3a5``). The
sign-off step, ``signoff run signoff/cuanza.toml -j 6 --release``, ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2979 s
  PASS  routing      5 of 5 items passed, 3552 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cuanza: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the run on record below. The rtl check left 229 of
17,033 compare points to random cycles, against 228 in the run on record.
Every own check passed on the final layout and failed on its bad input:

=====================================  ================================================
step                                   result
=====================================  ================================================
four-state reset simulation            0 unknown control outputs in 200 cycles after
                                       reset, on the RTL and the final netlist
scan shift simulation                  chains of 1,614, 1,613 and 1,614 flops, 2,126
                                       bits compared in each, 0 errors
scan share                             4,841 of 4,949 flops on 3 chains, 108 spare
                                       flops left off
BIST on the final netlist              000 without a fault, 3ff with a fault in each of
                                       the ten macros
spare cells                            54 clusters, worst distance 227.0 um
decap                                  every gap of four sites or more
current density                        21.8% of the DC limit at worst, at 1.25 times
                                       the current
TopMetal2 spacing, floorplan           0 faults
timing with fill                       every slack met in the four modes; setup
                                       +0.206 ns, hold +0.087 ns after fill
strict antenna                         31 rules, 0 markers
=====================================  ================================================

``make views`` in the same clone then wrote the hand-off views: 21 files and
a manifest that names commit 91c0f91 and the GDS eda508e2... as the file that
the release run read. After commit 539dc55, which adds the capture-mode
constraints to the views, the same clone's ``make views`` wrote 22 files.

Release 1.0
-----------

The layout of commit ebe9d0b was built in a work area from the synthesized
netlist (``make -f flow/flow.mk pnr-final``, eight threads) and read by the
whole sign-off run on record, ``signoff run signoff/cuanza.toml -j 8 --record
--out build/signoff``, which took 58 minutes. Its GDS has the
SHA-256 ``eda508e275127ab859e41b658169e108964d94107426de64aefa205cf82bc3a5``.
The verdict::

  SIGNOFF PASS cuanza: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_sustained_rate=0.9998 bench_conflict_free_stalls=0 synth_cells=30176
  die_area_um2=1.3542e+07 core_area_um2=8.9912e+06 cell_area_um2=6.2773e+05
  wire_length_um=3.0549e+06 power_mw=132.03 period_ns=11.764 setup_slack_ns=0.33948
  hold_slack_ns=0.0474 timed_endpoints=49409 exceptions=15 excepted_endpoints=886
  max_delays_ns=65

``record`` wrote those 15 figures to ``runs/signoff.csv``. The goals of the
locked limits passed: 0 um of signal wire on TopMetal1 and on TopMetal2, and
the die area of 13,542,400 um2.

Release run
~~~~~~~~~~~

The release run was the sign-off step of ``make signoff`` on the clean clone
of the release commit 38bc1aa (``signoff run signoff/cuanza.toml -j 8
--release``), run a second time in that clone after the kernel had stopped
the first (section Own checks of make signoff). It read the rebuilt
GDS, the same file as the run on record, took 48 minutes, and ended::

  PASS  routing      5 of 5 items passed, 2576 s
  PASS  drc          3 of 3 items passed, 2874 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cuanza: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those on record. ``lock`` had nothing to compare in the
clone, which holds the locked limits but no copy of the lock they came from;
in the work area the same configuration passed ``lock`` (2 of 2 items). The
release bars leave out the PDK's extra DRC rules for a design of this size.
Nothing was open.

=================================  ====================================================
check                              result on record
=================================  ====================================================
slack, every mode and corner       setup +0.339 ns (func and bist, slow; ``in_valid``
                                   to ``rise_valid``), hold +0.047 ns (every mode, fast;
                                   line buffer 1's ``A_ADDR[9]``); shift setup
                                   +17.137 ns, shift hold +0.230 ns at the slow corner
bank read                          +0.827 ns from bank 5 to ``candidate[6]``, the worst
                                   of the eight banks
clocks                             clock slew 74 ps at typical (150), port skew within
                                   limits in every mode
drc                                0 violations, the main rules and density; the PDK's
                                   extra rules left out (over 10,000 cells)
lvs                                25 of 25 items; the PDK's macros, pads and fillers
                                   are black boxes
routing                            0 router violations, no opens or shorts; 3,054,944 um
                                   of wire, none on TopMetal1 or TopMetal2
antenna                            0 nets
ir                                 VDD 4.42 mV (0.37%), VSS 3.15 mV (0.26%) at the
                                   workload (limit 1.6%)
power, workload                    132.0 mW: 91.9 mW in the pads, 13.0 mW in the
                                   macros, 5.0 mW in the clock network, 0.26 mW leakage
placement                          37,693 placed cells, 627,726 um2 of cells,
                                   utilization 52.5% by the command's formula
rtl, equiv                         4,841 registers; 228 of 17,033 compare points on
                                   random cycles, as before
mutants                            28 of 30 (93.3%), 17 of 20 control (85%)
coverage                           99.3% of lines, 98.7% of branches
size                               30,176 synthesized cells, 28,143 without buffers and
                                   ties
=================================  ====================================================

The layout's own final report on the same layout, with capacitance scaled by
corner as at sign-off, gave setup +0.321 ns and hold +0.048 ns, a bank clock
advance of 2.768 ns (2.483 ns with derates), and these bank read slacks to
the candidate registers at the slow corner:

====  ======  ====  ======
bank  slack   bank  slack
====  ======  ====  ======
0     +0.960  4     +1.360
1     +1.544  5     +0.863
2     +1.270  6     +1.847
3     +1.301  7     +1.667
====  ======  ====  ======

Own checks of ``make signoff``
------------------------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` was run on a fresh
clone of the release commit 38bc1aa, in an empty build folder, with eight
threads for the layout and eight jobs for the sign-off command. Synthesis
gave the same netlist as the work area's, and the layout and its GDS came out
the same byte for byte: GDS SHA-256
``eda508e275127ab859e41b658169e108964d94107426de64aefa205cf82bc3a5``, the
file that the whole run on record read. Synthesis and the layout to the
filled GDS took about six minutes.

Its sign-off step was killed by the kernel for want of memory after 590 s,
with 21 checks passed, while another job of the session (a fill-rule deck on
the same GDS) ran beside it, and the current density step then found no IR
results. Both steps were run again in the same clone, with nothing else
running (section Release run above). Every other step passed on its first
run:

=====================================  ================================================
step                                   result
=====================================  ================================================
four-state reset simulation            0 unknown control outputs in 200 cycles after
                                       reset, on the RTL and the final netlist
scan shift simulation                  chains of 1,614, 1,613 and 1,614 flops (3 lockup
                                       latches in chain 2), 2,126 bits compared in each,
                                       0 errors
scan share                             4,841 of 4,949 flops on 3 chains; the 108 left off
                                       are the spare cells' flops, 0 faults
BIST on the final netlist              no fault: 000, then 000; a fault in each of the ten
                                       macros: 3ff, then 000
spare cells                            54 clusters, worst distance 227.0 um (250), inputs
                                       tied, no spare flop in a chain
decap                                  13,820 gaps of four sites or more, all with decap
TopMetal2 spacing                      0 faults
floorplan                              utilization 53.4% by the plan's formula, chains of
                                       1,614, 1,613 and 1,614
timing with fill                       every slack met; setup +0.206 ns at the slow corner
=====================================  ================================================

Each step also ran on its bad input and failed there, as it must. The
current density step, run again after the release run in the same clone,
passed: 21.8% of the DC limit at worst at 1.25 times the current, on Metal1
of ``VSS`` at a cell's supply pin, and it failed on its bad input.

``make views`` in the same clone then wrote the hand-off views: 21 files and
a manifest, which names commit 38bc1aa and the GDS eda508e2... as the file
that the release run read.

The PDK's extra rules
---------------------

``make signoff-extra`` runs the sign-off command's DRC with the PDK's extra
rules on (``signoff/cuanza_extra.toml``). Two earlier starts beside the whole
sign-off run on record were stopped for want of memory (the whole run's own
process held 18 GB, one part of the extra rules 9 GB). It was then run alone
on the released GDS (SHA-256 eda508e2..., layout of commit ebe9d0b), four
parts at a time, in 66 minutes (``build/signoff-extra``)::

  PASS  drc          3 of 3 items passed, 3978 s
          note: not counted: 1029 markers inside black boxes, where a bond pad
          meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
          Pad.fR_TM1, Pad.fR_TM2)

The deck item reads ``ran 863 KLayout rules, density``. The 52 fill rules
of Activ, GatPoly and Metal1 to TopMetal2 are among them, with no marker. The markers that the command
does not count all lie in the 4 um band where a bond pad of the PDK
(``bondpad_70x70``) abuts its pad cell, one set for each of the 78 pads:

==========  =======  ====================================================
rule        markers  cause
==========  =======  ====================================================
Pad.fR_M2   612      the PDK's recommended exit length of 7.0 um for metal
Pad.fR_M3   78       that leaves a pad opening, which the PDK's pad cell
Pad.fR_M4   78       and bond pad do not keep where they abut; no wire of
Pad.fR_M5   78       the design's own is involved
Pad.fR_TM1  78
Pad.fR_TM2  105
==========  =======  ====================================================

Pad.fR is a recommended rule. The markers stay as they are, since removing
them would mean drawing the pads other than the PDK does.

The run was made again on the same GDS at commit b91d62a (``make
signoff-extra SIGNOFF_CORES=4``, alone on the machine but for lighter work),
so that its report databases could be kept as the reference for revision 1's
run: 5,470 s (1 h 31 min), at most 13.9 GB in one process, and the same
verdict, ``PASS  drc  3 of 3 items passed`` with the same 1,029 uncounted
markers. By report database, the back-end one holds the 1,029 Pad.fR
markers of the table above and every other one (front-end, wells, density
and the six parts of the extra deck) holds none.

Earlier runs
------------

The layout was rebuilt from the synthesized netlist with the flow of commit
e3b242e (``make -f flow/flow.mk pnr-final``, six threads) and read by the
whole sign-off run, ``signoff run signoff/cuanza.toml -j 8 --record --out
build/signoff``, which took 62 minutes. The verdict::

  SIGNOFF OPEN cuanza (not signed off): 28 passed; open: routing; not applicable:
  frozen, rebuilt, levels, faults, record

The one open item is the routing check's ``top_layer``, which is on the
pending list because the locked limit misstates the requirements. The run
wrote its main figures to ``runs/signoff.csv``, so ``record`` had nothing to
compare yet. The same layout, built a second time from scratch in another
work area, gave the same DEF byte for byte.

First whole run
~~~~~~~~~~~~~~~

An earlier whole run, on the layout built by the flow of commit 4ee68c3
(before the supply-pin and fill fixes), ended::

  SIGNOFF FAIL cuanza (not signed off): 27 passed; failed: routing, drc, record

It found three faults, each fixed before the second run:

=============================================  ==========================================
finding                                        fix
=============================================  ==========================================
``pending/rules``: the router's checker now    the pending row is gone
passes, so its pending row had to go
M2Fil.h 24.71% and M3Fil.h 24.28% in the       short fill boxes on Metal2 and Metal3;
800 um window at (1200, 1600) um               26.44% and 25.33% there by the project's
                                               own count at a 400 um step
M4Fil.a2: one Metal4 fill shape 0.68 x         a box nearer than its space to another
19.2 um, merged from overlapping boxes         of its pass is dropped
=============================================  ==========================================

The same run's IR analysis fed each supply from a single pad, because the
pad-ring fix for the router's checker had also cut VDD and VSS to one pin.
The drop passed at 0.61%, but the project's current density check failed at
95.3% of the Metal1 limit, on rails that carried current across the core::

  FAIL VSS Metal1 at Metal1 876.315,1421.280 to 876.655,1421.280 (FILLER_285_1115/VSS): 0.9526, 95.3% of its DC limit

Supply ports now keep a pin on every pad.

Results of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
check                              result
=================================  ====================================================
slack, every mode and corner       setup +0.716 ns (func and bist, slow), hold
                                   +0.151 ns (func and bist, fast); shift setup
                                   +17.364 ns, hold +0.198 ns (fast)
clocks                             clock slew 64 ps at typical (150), port skew within
                                   limits in every mode
drc                                0 violations, 591 rules and density; the kit's
                                   extra rules not run (over 10,000 cells)
lvs                                25 of 25 items; the kit's macros, pads and fillers
                                   are black boxes
antenna                            0 nets
ir                                 0.285% on VDD, 0.209% on VSS (limit 1.6%)
power, workload                    132.5 mW, of which 91.9 mW in the pads and 13.0 mW
                                   in the macros
rtl                                4,610 of 4,838 registers' next states proved; 228
                                   of 17,033 compare points rest on 20,000 random
                                   cycles
equiv                              4,841 of 4,841 registers against the synthesized
                                   netlist
mutants                            28 of 30 (all), 17 of 20 (control)
coverage                           99.3% of lines, 98.7% of branches
size                               30,176 synthesized cells, 28,143 without buffers
                                   and ties
=================================  ====================================================

Own checks on the same layout (``make signoff``'s steps after the sign-off
run, each also run on its bad input, which failed as it must):

=====================================  ================================================
check                                  result
=====================================  ================================================
four-state reset simulation            0 unknown control outputs in 200 cycles after
                                       reset, on the final netlist
scan shift simulation                  chains of 1,614, 1,613 and 1,614 flops, 2,126
                                       bits compared in each, 0 errors
BIST on the final netlist              cases none (000) and bank3 (008, then 000) pass
spare cells                            54 clusters, worst distance 225.9 um (250)
decap                                  14,181 gaps of four sites or more, all with decap
current density                        worst 53.3% of the DC limit at 1.25 times the
                                       current (70%), Metal1 at a hold cell's pin
TopMetal2 spacing                      0 faults
floorplan                              utilization 54.2%, chains 1,614/1,613/1,614
=====================================  ================================================

The layout's own final report, with extracted parasitics and one corner in
each session, gave setup +0.745 ns at the slow corner and hold +0.181 ns at
the fast one, and a bank clock advance of 2.70 ns (2.42 ns with derates).

make signoff from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit 4548b5e with eight
threads, from synthesis to the own checks, in 86 minutes. Its summary::

  passed  synth
  passed  signoff-layout
  failed  signoff-run
  passed  signoff-xcheck ... signoff-floorplan (all eight own checks)
  signoff: 1 step(s) failed

The sign-off step counts only SIGNOFF PASS, and the run ended SIGNOFF OPEN
with 28 checks passed, routing's ``top_layer`` open and the record check
within 2% of ``runs/signoff.csv``. The own checks gave the same figures as
above (current density 53.3%).

Not checked
~~~~~~~~~~~

The metal fill is drawn into the GDS only, so no timing run saw it. The kit's
extra DRC rules and the strict antenna deck were not run, and neither DRC nor
LVS looks inside the kit's macros and pad cells. The 0.5 um fill boxes would
break M2Fil.a1 and M3Fil.a1 (1.0 um) of the kit's maximal deck, which the
sign-off deck does not run.
