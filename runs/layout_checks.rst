Layout checks on bad inputs
===========================

The flow's checks at global placement, the floorplan check and the TopMetal2
spacing check were each run on inputs made bad on purpose, so that each is
seen to fail. The bad inputs are in ``tests/cases/layout``, and ``make -f
flow/flow.mk pnr-check-bad-floorplan pnr-check-bad-place`` runs them all and
passes only if every one fails (about two minutes).

=================================  ==================================================
bad input                          first line of the report
=================================  ==================================================
false path to a missing port       ``constraint matches nothing: get_ports
                                   out_strobe``
bank 0 turned to R180              ``macro u_core.u_table.u_bank\[0\].u_sram.u_macro
                                   is placed R180, not R0 or MX``
grid removed over line buffer 1    ``grid of VDD is not connected``
placed DEF with bank 0 as MY       ``FAIL macro ... is placed MY, not R0 or MX``
placed DEF, a cell in keep-out     ``FAIL _0861_ lies in the keep-out``
placed DEF with in_clk moved east  ``FAIL port in_clk is on the EAST side, planned
                                   WEST``
placed DEF with a scan link cut    ``FAIL scan chain from scan_in[1] breaks after ...``
placed DEF, extra TopMetal2 strap  ``FAIL VDD ... and VDD ...: 3.00 um apart along
                                   2984.0 um``
=================================  ==================================================

The unconstrained-endpoint check failed on the functional constraints as they
first stood::

  unconstrained endpoints: Warning: There is 1 unconstrained endpoint.
    out_clk

``out_clk`` is the forwarded clock and the source of the generated clock
``out_clk``, so it is timed as a clock. The check now leaves out ports that
are the source of a clock and still fails on every other unconstrained
endpoint. The supply check first caught the lockup latches that the chain stitching
adds, which had no supply connection until ``global_connect`` followed the
stitching::

  supply pin scan_lockup_0/VDD is not connected

Since then the stitching ends with ``global_connect``, which also reconnects a
macro supply pin that was only left open in the netlist, so that bad input
passed. The bad input is now a grid that misses a macro: the stripes and vias
of the macro grid over line buffer 1 are removed after the grid is built, and
``check_power_grid -floorplanning`` reports its Metal4 pins as unconnected
shapes. Moving the line buffer away from its stripes was not a bad input,
because the rows under its new place had Metal1 to TopMetal1 via stacks that
touched its pins.
