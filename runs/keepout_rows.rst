Rows under the monitor keep-out
===============================

The first floorplan of the full chip placed the ten macros and blocked the
400 x 400 um monitor corner for placement and for Metal1 to Metal5, but
``cut_rows`` cut the rows only around the macros. 106 rows still ran into the
corner, and the Metal1 followpin rails of the grid would have followed them
into an area that only TopMetal1 and TopMetal2 may cross.

The tapcell step now shortens every row that overlaps a placement blockage, so
that it ends at the west edge of the keep-out.

==========================  ======  =====
figure                      before  after
==========================  ======  =====
rows reaching the keep-out  106     0
rows in the core            1,659   1,659
==========================  ======  =====

The floorplan check reads the placed DEF and fails on any cell or Metal1 to
Metal5 supply wire inside the keep-out. Signal wires in the keep-out can only be
judged after routing, which was not run.
