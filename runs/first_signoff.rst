Sign-off checks on the first routed layout
==========================================

The sign-off command was run on the first routed layout of
``runs/first_route.rst`` in three parts, each with ``--only``, while the
layout was still being finished, so that each result names the database it
read. No whole run was made in this session.

=========================================  ==============================  =====================================
part                                       layout read                     result
=========================================  ==============================  =====================================
slack, electrical, clocks                  routed database of 18:45        func and bist pass at every corner;
                                                                           shift fails hold and removal
gatesim, size, equiv, rtl, structure,      routed database of 19:55        all pass but structure (lockup
crossings, placement, macros, grid,        (its DEF was rewritten while    latches not yet allowed) and
routing, antenna, power, ir, corners,      the run read it)                routing
parasitics, sdc, constrained, exceptions
drc, lvs                                   final GDS of 20:46 with its     see below
                                           DEF of 19:55
=========================================  ==============================  =====================================

Timing from sign-off's own extraction, worst slack in ns:

==========  ============  ===========  ============  ===========
mode        setup, slow   hold, slow   setup, fast   hold, fast
==========  ============  ===========  ============  ===========
func        +0.858        +0.220       +4.278        +0.036
bist        +0.858        +0.220       +4.278        +0.036
shift       +18.102       -3.368       +23.616       -1.458
==========  ============  ===========  ============  ===========

The shift-mode misses::

  fail removal/shift/slow_1p08V_125C: -2.5804 ns, rst_n to
       u_core.u_reset.u_core_sync.first$_DFF_PN0_/RESET_B; 3133 of 4841 endpoints miss
  fail hold/shift/slow_1p08V_125C: -3.3675 ns, scan_in[0] to
       u_core.u_reset.u_in_sync.first$_DFF_PN0_/SCD; 378 of 11599 endpoints miss

The flow holds ``scan_en`` and ``test_mode`` by case analysis, so it repairs
neither the shift paths nor the reset tree against the shift clock. The fix
is a shift-mode pass of hold repair in the flow (or constraints that leave
``scan_en`` free), which was not made in this session. Clock slew at the
typical corner was 53 ps, clock skew 0.77 ns and port skew 0.64 ns, all
within their limits.

The routing check stopped in the router's checker on the port ``clk``::

  error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm clk
  fail top_layer: 60 nets above Metal5: clk on TopMetal2 at 1590.000 105.000 um, ...

The pad-ring script draws each port's pin as several shapes on the bond pad's
layers, which the checker refuses. The 60 top-layer items are the ports' own
pins on their bond pads: no signal wire lies above Metal5 (0 um of wire on
TopMetal1 and TopMetal2).

Power on the workload was 131.7 mW, of which 91.9 mW in the pads and 13.0 mW
in the macros. The static drop was 0.28% (3.4 mV), against the limit of 1.6%.
The project's current density script, on the same IR results and the routed
DEF, found the worst segment at 54% of the DC limit at 1.25 times the
current, on Metal1 at a cell pin whose width it takes pessimistically, and
every other layer under 12%.

Gate-level simulation passed every bench run on the synthesized and the final
netlist from three random starts and from all ones. The final netlist was
proved equal to the synthesized one, and matched the RTL with 230 of 17,033
compare points resting on 20,000 random cycles.
