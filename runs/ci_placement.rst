Placement with the stated bank clock advance
============================================

This is the CI flow (``make ci``) from a clean checkout of commit 3a8cee8:
synthesis, scan swap and stitching, timing-driven global placement and
detailed placement, at the slow corner in ``func`` with ideal clocks, 5% OCV
and 0.35 ns setup uncertainty.

The run before it, on commit 5dae47b, placed the netlist after the reset-mux
and packer changes with a setup WNS of -0.751 ns. Every failing endpoint was a
bank read path::

  u_core.u_table.candidate[23]$_DFF_PN0_/D                   -0.75 (VIOLATED)
  u_core.u_table.u_bank[0].u_sram.bist_fail$_DFFE_PN0P_/D    -0.39 (VIOLATED)

These paths start with 9.5 ns of bank clock to output and rest on the bank
clock branch arriving at least 2.3 ns ahead of the table unit's registers.
Before the clock tree that branch is ideal, so the functional constraints now
state the 2.3 ns, the plan's minimum, as ideal latency on the banks' clock
pins until the tree is built. The placer then spends no effort on paths that
the tree will fix, and the timing seen at placement is the timing that the
plan sets out.

=====================================  ============  ===========================
figure                                 5dae47b       3a8cee8
=====================================  ============  ===========================
synthesized cells (no macros, pads)    not kept      30,116
setup WNS, slow, clk                   -0.751 ns     +0.52 ns
setup WNS, slow, all groups            -0.751 ns     +0.03 ns
setup TNS, slow                        -6.194 ns     0
hold WNS, ideal clocks (flow report)   0.000 ns      -0.003 ns
utilization, plan formula              53.0%         52.9%
scan chains                            not kept      1,614 / 1,613 / 1,614 flops
=====================================  ============  ===========================

The worst setup endpoint is now ``out_data[2]`` (+0.03 ns against the
4.7 ns output delay), followed by ``u_core.u_table.candidate[19]``
(+0.52 ns). The output path and the small hold miss depend on the clock tree,
which this run does not build. Die 3,680 x 3,680 um, core 2,999.52 x
2,997.54 um (aspect ratio 1.001). The floorplan and TopMetal2 checks passed,
the placed netlist was proved equal to the RTL, and the early sign-off run
passed lock, constrained, sdc and exceptions. The whole CI run took 5.5
minutes.
