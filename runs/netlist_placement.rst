Placement of the synthesized netlist
====================================

The netlist of ``make synth`` (29,243 cells, 4,563 registers, 78 pads) was
placed on the planned floorplan with the functional constraints. The flow
swapped every flop for its scan twin after the floorplan, stitched three
chains of 1,521 flops after global placement (three lockup latches, all in
chain 0), and placed globally with timing, then legally.

=====================================  ================================
figure                                 value
=====================================  ================================
die                                    3,680.00 x 3,680.00 um
core                                   2,999.52 x 2,997.54 um
core aspect ratio                      1.001
standard cells (no fill)               563,984 um2
macros                                 4,092,416 um2
utilization, plan formula              52.7%
setup WNS / TNS, slow, ideal clocks    -0.364 ns / -6.114 ns
hold WNS, fast, ideal clocks           0.000 ns
placement overflow                     0.0986
routing estimate, top 1% of gcells     1.047 of the target
TopMetal2 spacing faults               0
=====================================  ================================

The worst setup endpoints of ``clk`` are the BIST fail flags beside the banks
and the table unit's candidate registers, for example::

  u_core.u_table.u_bank[0].u_sram.u_macro/A_DOUT[8]    9.456   9.456 ^
  u_core.u_table._08590_/Y (sg13g2_nand3_1)            0.721  10.587 v
  u_core.u_table._08602_/Y (sg13g2_o21ai_1)            0.129  11.390 v
  slack (VIOLATED)                                            -0.364

Clock to output of the bank is 9.46 ns at the slow corner with the 5% derate,
so these paths rest on the 2.5 ns advance of the bank clocks, which only the
clock tree gives. The output port misses by 0.11 ns at ``out_data[14]`` with
ideal clocks. An earlier netlist (28,326 cells) placed with
-0.808 ns and -11.785 ns.

The first attempt to stop CI after global placement failed the floorplan
check::

  FAIL rebuffer2330 lies in the keep-out

Buffers that timing-driven global placement adds are not yet legal at that
point, and legalization moves them out. CI therefore runs through detailed
placement, about one minute from an empty build folder.

Carried on through the flow's stock clock tree and global routing in a
separate build folder, the placement routed globally with no gcell edge over
capacity (the tightest gcell, in the middle of the table unit, at 104% of what
detailed routing can fill), and a setup WNS of -0.42 ns (TNS -2.58 ns) with
estimated wires. That tree does not advance the bank clocks.

``signoff run signoff/cuanza.toml --early`` on the placed DEF ended in SIGNOFF
PARTIAL with lock, constrained, exceptions and sdc passed. Detailed routing
and extraction were not run on this netlist.
