Placement of the first RTL netlist
==================================

The RTL of the first integration was synthesized with the project's synthesis
script and placed on the planned floorplan (78 pads, ten macros, monitor
keep-out, grid, scan chains stitched). Timing is that of the functional
constraints at the slow corner, with ideal clocks and placement estimates of
the wires.

The first placement was driven by wire length alone. The logic gathered in the
middle of the core, and the bank read paths and the write buffer missed by up
to 3.6 ns. With timing-driven global placement the read paths moved towards
the banks:

==========================  ==============  =============
figure                      wire length     timing-driven
==========================  ==============  =============
setup WNS (ns)              -3.652          -1.120
setup TNS (ns)              -95.635         -18.051
hold WNS, fast (ns)         -0.054          0.000
cell area (um2)             526,942         531,055
utilization (plan formula)  52.3%           52.4%
==========================  ==============  =============

The worst paths after the change::

  scan_out[2] (output)                                          6.71    7.83   -1.12 (VIOLATED)
  u_core.u_table.candidate[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.02   12.09   -1.07 (VIOLATED)
  u_core.u_table.u_bank[6].u_sram.bist_fail$_DFFE_PN0P_/D       11.04   11.89   -0.84 (VIOLATED)

The bank paths start with 9.34 ns of clock to output at the slow corner,
derate included. They are planned to close with the bank clocks 2.5 ns ahead
of the table unit's registers, which the clock tree has to provide; placement
with ideal clocks cannot show that. ``scan_out[2]`` is driven by the last flop
of its chain since the stitching, and its 40% port budget includes the pad
into 10 pF.

Carried on through the flow's stock clock tree and global routing, the same
placement had 1 gcell edge over capacity by one track, beside the pin edge of
bank 3, and a setup WNS of -0.80 ns (TNS -12.64 ns) with estimated wires.
Detailed routing and extraction were not run. The netlist was a trial synthesis in the
build folder, not the netlist of a release.
