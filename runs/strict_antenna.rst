Strict antenna check
====================

The sign-off command's antenna check and the PDK's antenna deck count a diode
on a net wherever the finished net reaches one. A gate that is joined to a
long lower-metal wire, with its driver's diffusion joined only through a
higher metal, is then passed, although the wire charges the gate before that
metal is made. The SRAM macros' abstracts carry no antenna figures, so the
nets at their pins are where such a case would hide.

``make signoff-antenna`` writes a run-time copy of the PDK's antenna deck in
which a diode protects a gate only at the metal levels that already join the
two, and the no-diode ratio of 200 applies at every other level
(``scripts/strict_antenna.py``). It runs the copy on the final GDS and fails
on any marker, on a missing report or on a report without antenna rules.

Run on the released GDS (SHA-256 eda508e2...; ``build/antenna_chip``, four
threads, 32 minutes, 7.4 GB):

=========================  ========
rules                      markers
=========================  ========
31 antenna rules           0
=========================  ========

Bad input (``tests/cases/layout/bad_antenna.py late``): a gate of 0.5 um2
under a Metal1 plate of 2,500 um2, whose diffusion joins the net only through
Metal2. The PDK's deck gives 0 markers, the strict copy gives a marker on
Ant.b at Metal1 and, through the cumulative ratio, at every metal above, and
the check fails.

The deck read the whole merged GDS, with the layouts of the PDK's macros and
pad cells in it.
