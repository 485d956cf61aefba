First routed, filled and sealed layout
======================================

The placed chip was taken through the clock tree, global and detailed
routing, decap and fill cells, extraction, the GDS merge with the pad ring
and bond pads, the seal ring and the density fill, in its own work area
(``build/route``) with eight threads. The clock tree is described under bank
clock advance, the routing capacity under global routing capacity.

Stale bank latency
------------------

The functional constraints state the bank clock advance as an ideal latency
of -2.3 ns on the bank pins until the tree is built. The placement's saved
constraints carried that latency into the clock tree stage, where reading the
constraints again with ``clock_tree_built`` set did not remove it, and the
flow wrote it into every later stage. Repair then saw the banks 2.3 ns ahead
of their real branch, padded the bank read paths with hold cells, and a
fresh timing session found them short::

  hold12927/X (sg13g2_dlygate4sd3_1) ... hold18297/X (sg13g2_dlygate4sd3_1)
  u_core.u_table.u_bank[0].u_sram.bist_fail$_DFFE_PN0P_/D   slack -2.49 (VIOLATED)

The clock hook now takes the latency off the bank pins before the repairs,
and no later stage carries it.

Extraction of the pad nets
--------------------------

Each signal pad reaches its bond pad through abutting pins, without a wire.
The router's extraction counts these 60 nets as opens and then keeps no
parasitics at all (RCX-0577). A wrapper in ``tools/`` checks that the only
nets without wires are such pad nets and lets the extraction go on. The
extraction then put the plates of the bond pad on the port nets (1.62 pF on
``out_ready``), which slowed the clock pad by 1.5 ns and reads more than the
wires alone would give, so the final timing writes the parasitics of every
net but the port nets, which keep the pins' own loads.

Results
-------

Timing of the functional mode from extracted parasitics, one corner loaded
in each session (``reports/.../6_timing_slow.rpt`` and ``6_timing_fast.rpt``):

==============================================  ==========  ==========
figure                                          slow        fast
==============================================  ==========  ==========
setup WNS / TNS                                 +0.782 / 0  +4.116 / 0
hold WNS / TNS                                  +0.187 / 0  +0.058 / 0
``out_ready`` to output registers, setup        +0.782      +4.116
``out_ready`` to output registers, hold         +3.837      +1.653
``out_data``, ``out_valid`` at the pins, setup  +2.751      +5.058
``out_data``, ``out_valid`` at the pins, hold   +1.396      +0.290
input bus, hold                                 +0.826      +1.485
bank clock advance, no derates                  2.704 ns
bank clock advance, derates, no CRPR            2.429 ns
worst clock pin slew                            0.109 ns    0.047 ns
==============================================  ==========  ==========

The worst setup endpoints are the output registers behind the ``out_ready``
hold multiplexers. The worst hold endpoints at the fast corner are the BIST
address and enable pins of the line buffers, at 0.06 ns, below the 0.1 ns
that repair aimed at on estimated wires.

=============================================  ==========================
figure                                         value
=============================================  ==========================
global route, edges over the cut capacity      16, one track each
global route, wire length                      3,790 mm
detailed route violations                      0
antenna violations after routing               0 (242 bridged, 3 diodes)
decap cells, gaps of four sites or more        309,509 in 14,418 gaps
plain fill cells                               16,650
standard cells without decap and fill          604,573 um2
=============================================  ==========================

The layout is ``build/route/results/ihp-sg13g2/cuanza/base/6_final.gds``:
the flow's merge of the cells, then the kit's seal ring and the tiled fill
copied flat into ``cuanza_chip``. The decap check passed on the final DEF
(14,418 gaps, none without decap) and failed on its bad copy.

Density
-------

The kit's density deck was run on the filled layout. With two passes of fill
boxes all global densities passed, but the 800 um window at (1200, 1200) um,
over the table unit's busy routing, stayed under the 25% minimum on Metal2
(23.99%) and Metal3 (22.36%). A third pass of slim boxes along the routing
direction now fills the gaps between the wires there, and the deck reports
no violation on the final layout. The fill column is that of the final
layout; the two-pass column is from the run before it, on the same
floorplan but an earlier route.

The second and third passes first took over 20 minutes on Metal3 alone,
because the area left between the wires and the first boxes is a single
polygon with some hundred thousand holes. Broken into pieces of at most 64
corners before each pass, the whole fill takes about four minutes.

========================  ==========  ===========  ============
layer                     fill (mm2)  two passes   three passes
========================  ==========  ===========  ============
Activ                     0.479       39.07%       38.93%
GatPoly (no fill)                     18.75%       18.73%
Metal1                    0.677       42.57%       42.56%
Metal2                    2.983       39.67%       39.65%
Metal3                    2.227       47.00%       47.79%
Metal4                    2.099       48.00%       49.04%
Metal5                    3.225       50.83%       52.71%
TopMetal1                 1.688       46.21%       46.39%
TopMetal2                 2.368       41.42%       41.88%
windows under 25%                     2            0
========================  ==========  ===========  ============

Stage run times on eight threads (wall clock):

=======================================  ========
stage                                    time
=======================================  ========
clock tree with branches and repair      21 s
global route with repairs                15 s
decap, detailed route, antenna repair    9 s
fill cells                               0.5 s
extraction and final report              6 s
GDS merge of the cells                   15 s
seal ring                                10 s
metal and Activ fill                     4.2 min
timing, two corners                      10 s
density deck                             14 min
=======================================  ========

Rule check of the merged layout
-------------------------------

The kit's DRC deck without the extra rules and without density (60 minutes
on six processes) found, on the first filled layout:

=====================================  =========  ===========================
rule                                   markers    cause
=====================================  =========  ===========================
Metal2 to Metal5 fill off grid         985,279    fill offsets off 5 nm
M2Fil.c to M5Fil.c                     12,809     fill 0.015 um from wires
M2Fil.a2 to M5Fil.a2                   2,312      fill boxes touching
Pad.fR (exit length, recommended)      1,029      bond pad against I/O cell
Metal1 pin off grid                    9,064      inside the kit's I/O cells
=====================================  =========  ===========================

The first three came from the fill. Breaking the fill area into small pieces
loses some of its holes, so boxes landed on wires and on boxes of the earlier
passes, and the fill chose its own offsets in each piece. Boxes that leave
the area are now dropped, and every box is snapped to the 5 nm grid. The
Pad.fR markers sit where each bond pad meets its pad cell (one per pad on
Metal3 to TopMetal1), and the off-grid Metal1 pins lie in
``sg13g2_Clamp_P15N15D`` inside ``sg13g2_IOPadOut30mA``, as the kit draws
it. No other rule of the deck was broken.

On the corrected layout the fill tables report nothing, the grid check only
the kit's Metal1 pins, and the density deck no violation (the figures in the
density table above).

Not checked
-----------

LVS, the deck's extra rules, the stricter antenna deck and sign-off were not
run. Timing was not read again with the fill in the extraction.

The BIST constraints, read on the same parasitics, give the functional
figures. In shift mode setup is met (+18.7 ns), but hold misses at the tester
ports by up to 3.46 ns at the slow corner and 1.54 ns at the fast one::

  u_core.u_reset.u_in_sync.first$_DFF_PN0_/SCD   slack -3.46 (VIOLATED)
  u_core.u_out.out_data[0]$_DFFE_PN0P_/D         slack -3.16 (VIOLATED)

The shift constraints count the tester inputs from the ideal edge at the
clock pad, while the registers sit more than 4 ns behind it (the tree and
the delay for the bank advance), so their minimum input delay of 0 cannot
hold. The port budgets need to count from the registers' mean clock arrival
once the tree is built, as the functional outputs do through the forwarded
clock. The extraction rules hold one model,
used at both corners. The flow's own grid drop figures (1.93% on VDD at its
default activity) are not the workload's and are not judged here. The
floorplan check does not apply to the final DEF, whose routing obstructions
over the monitor corner the flow removes; no signal wire centreline lies in
that corner.
