TopMetal2 spacing at the pad connections
========================================

The grid's TopMetal2 shapes were measured against the wide-line rule of the
kit (5 um between lines when one is wider than 5 um and they run side by side
for more than 50 um) with ``scripts/check_topmetal2_spacing.py``. The first
floorplan failed::

  FAIL VDD (321.32 342.33 3400.00 355.66) and VSS (332.32 332.20 3347.84 338.20): 4.13 um apart along 3015.5 um

The pads were spread between the corner cells, so the lowest pad of the east
side faced the corner of the core ring. Its connection to the ring was drawn
as a 13.3 um wide VDD line along the whole south edge of the core, 4.13 um from
the VSS ring.

The pads are now spread along the extent of the core on each side, so every
pad faces a straight part of the ring, and each connection is a stub of about
47 um.

=========================  ======  =====
figure                     before  after
=========================  ======  =====
TopMetal2 grid shapes      215     219
faults                     1       0
east pad pitch (um)        98.1    96.7
=========================  ======  =====

The measurement covers the supply nets of the DEF and the TopMetal2 shapes of
the pads, bond pads and macros. It was run on the placed design only, not yet
on the routed and filled layout.
