Whole sign-off runs
===================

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
---------------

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
-------------------------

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
----------------------------------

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
-----------

The metal fill is drawn into the GDS only, so no timing run saw it. The kit's
extra DRC rules and the strict antenna deck were not run, and neither DRC nor
LVS looks inside the kit's macros and pad cells. The 0.5 um fill boxes would
break M2Fil.a1 and M3Fil.a1 (1.0 um) of the kit's maximal deck, which the
sign-off deck does not run.
