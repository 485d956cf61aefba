Global route overflow
=====================

The layout of the last whole sign-off run (flow of commit e3b242e) ended
global routing with four gcell edges one track over the capacity that the
layer adjustments leave, where the plan asks for none. Detailed routing was
clean. Each layout below was taken from the floorplan to global routing on
eight threads from the same netlist, about five minutes a run, and judged
there.

Where the overflow lay
----------------------

The congestion report of that layout (``congestion.rpt``, after the last
incremental route)::

  violation type: Vertical congestion
    srcs: net:clknet_leaf_144__0589_ net:net16313 ... net:u_core.u_table.candidate\[0\] ...
    comment: capacity:7 usage:8 congestion:1
    bbox = (1852.2000, 1782.9000) - (1858.5000, 1789.2000) on Layer -
  violation type: Vertical congestion
    comment: capacity:6 usage:7 congestion:1
    bbox = (1827.0000, 1801.8000) - (1833.3000, 1808.1000) on Layer -
  violation type: Vertical congestion
    comment: capacity:4 usage:5 congestion:1
    bbox = (1776.6000, 1814.4000) - (1782.9000, 1820.7000) on Layer -
  violation type: Vertical congestion
    comment: capacity:2 usage:3 congestion:1
    bbox = (2249.1000, 1845.9000) - (2255.4000, 1852.2000) on Layer -

Three of the four lie in the table unit's bank mux, where the read buses of
the eight banks meet, and the tightest area of the route was there too
(``GRT-9011``: 97% of what detailed routing can fill at (1789, 1789) um).
The cell density in 25 um bins there was 50 to 80%, no more than elsewhere,
so the demand was not the cells' own pins.

The edges sat every 25.2 um in x (1776.6, 1801.8, 1827.0, 1852.2 um and, in
a later layout, 1902.6 and 1927.8 um), which is where the TopMetal1 straps
run: 6 um wide at a 50 um pitch for each net, so a strap every 25 um. Each
strap met every Metal1 rail through a via stack as wide as the strap, and
these stacks, one a row, closed the vertical tracks of Metal2 and Metal4 over
the strap's whole width. The vertical capacity of those gcells was 2 to 7
tracks, against about 16 between straps.

Runs
----

=======  ==================================================  ==========  ==========
layout   change                                              first       final
                                                             routes      overflow
=======  ==================================================  ==========  ==========
base     flow of commit e3b242e                              17,215 on   4 edges
                                                             9,202
a        scan chains ordered on the tree, shift repair at    16,055 on   7 edges
         0.1 ns (``runs/shift_mode.rst``)                    8,698
b        a, and one free site beside each of the 4,202       13,063 on   11 edges
         table-unit cells                                    7,665
c        a, and via stacks of two columns of cuts under      9,247 on    1 edge
         the straps                                          4,741
d        c, and every net routed again after the repairs     9,526 on    2 edges
                                                             4,837
e        c, and the stacks' vias on the routing tracks of    10,410 on   0
         Metal2 to Metal5                                    5,057
=======  ==================================================  ==========  ==========

"First routes" is the overflow of the first pass of global routing
(``GRT-9038``), in tracks on gcell edges, before the congestion iterations;
"final" is what remains after the repairs of the global route stage and their
incremental routes.

Padding the table unit's cells (b) spread the mux over a larger area but
moved the hot spot north to y = 1,910 um and made it worse, so it was
dropped. Narrow via stacks (c) halved the first routes' overflow and left one
horizontal edge beside a strap. A full route after the repairs (d) did not
help and was dropped. With the stacks' vias on the track grid (e) the first
route ends with one edge over, and every route after the repairs reports
none::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  ...
  [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category
  "Global route" are from an earlier global route; ...congestion_post_repair_design.rpt, this
  route's congestion report, holds those old markers.

(the same for ``congestion_post_repair_timing.rpt`` and
``congestion_post_recover_power.rpt``). Layout e is the flow of commit
4763910. Its tightest area stays in the bank mux, at (1802, 1814) um, at 101%
of what detailed routing can fill before the repairs.

Not checked
-----------

The drop and current density of the narrower stacks were not checked here;
the whole sign-off run and the project's current density check judge them
on the final layout. The congestion map was read from the route's reports,
not from a picture.
