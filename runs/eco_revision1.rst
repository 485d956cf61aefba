Revision 1, metal-only change
=============================

Revision 1 adds ``STATUS`` bit 10 ``OUTPUT_IDLE`` and the ``REVISION``
register (0x05, reads 0x0001) to the released layout of release 1.1 (GDS
SHA-256 eda508e2...). The RTL and bench change is ``eco/revision1.patch``,
which ``make eco-src`` applies to a copy in ``build/eco/src``. The layout
change is ``make eco-gds``: ``eco/revision1.tcl`` runs on the base's routed
database, wires spare cells only and routes the touched nets again, and the
GDS is merged, sealed and filled as for the base. The base's GDS is rebuilt
unchanged by ``make``.

Logic
-----

The patched RTL synthesized (``build/eco/syn``) is the reference of the
equivalence check. Its new logic maps onto the spare cells as follows.

=====================  ====================================================
signal                 spare cells
=====================  ====================================================
output busy            NOR2, NOR2, NAND2, INV over the four bits of the
                       output FIFO's count, NAND2 with an inverted copy of
                       ``out_valid``
snapshot               the spare flop, on a leaf of the snapshot's gated
                       clock and on the clk domain's reset, and an INV
STATUS bit 10          NAND2, NOR2, INV, NOR2 decode address 8 at the
                       address's last bit, MUX2 in front of
                       ``read_shift[10]``
REVISION bit 0         NOR2, NAND2, NAND2, NOR2 decode address 5, MUX2 in
                       front of ``read_shift[0]`` selects the address flag
=====================  ====================================================

The inputs are taken from nets of the base that carry the wanted function.
``scripts/eco_nets.py`` evaluates the base's final netlist over the
registers named in ``eco/revision1_nets.json`` and lists every net equal to
each function or its complement. The script takes the nearest such net with
room for one more load (fanout limit 8), and for the input from ``spi_mosi``
the deepest, which lies behind the base's hold delay cells. The clusters are
the nearest unused ones to the registers that they serve.

Spares used
-----------

17 cells in three of the 54 clusters (``make eco-gds``,
``build/eco/pnr/reports/.../eco_nets.txt``):

=======  ===============================  ==================================
cluster  cells                            distance (Manhattan)
=======  ===============================  ==================================
27       NOR2 x2, NAND2 x2, INV           142 um to the output FIFO's count
21       flop, INV x2, NAND2, NOR2 x2,    203 um to ``read_shift[10]``,
         MUX2                             1,283 um from cluster 27
23       NOR2 x2, NAND2 x2, MUX2          265 um to ``read_shift[0]``
=======  ===============================  ==================================

No cell was added, moved, resized or removed. 40 nets were touched: 17 new
nets and 23 existing ones whose pins changed (tie nets of the used cells, the
D inputs of the two read-register bits, the snapshot clock leaf, a reset net
and the source nets). 5,174 um of wire was added, 1,288 um of it on
``eco_output_busy`` from cluster 27 to the snapshot flop in cluster 21.
The router finished with 0 violations after two passes, and
``check_antennas`` found 0 nets, so no jumper was needed.

Picture
-------

.. image:: ../doc/images/eco_revision1.png
   :width: 600
   :alt: the change's nets between the output FIFO and the SPI registers,
         with close-ups of the three clusters

New nets in yellow, rerouted ones in blue, used spare cells outlined in red
(``make eco-image``, ``eco/eco_image.py``).

Timing
------

Every mode at every corner, worst slack before (release 1.1's run) and
after (revision 1's whole sign-off run on record), in ns; capture from the
fill timing check, with fill:

=====================  ===============  ===============  ===============
mode, corner           setup            hold             output setup
=====================  ===============  ===============  ===============
func, slow             0.339 / 0.339    0.230 / 0.230    2.765 / 2.766
func, typical          2.913 / 2.913    0.112 / 0.112    4.325 / 4.326
func, fast             4.118 / 4.118    0.047 / 0.047    5.189 / 5.189
shift, slow            20.780 / 20.780  0.230 / 0.230    17.137 / 17.136
shift, typical         22.290 / 22.290  0.112 / 0.112    21.914 / 21.914
shift, fast            23.134 / 23.134  0.047 / 0.047    24.448 / 24.448
bist, slow             0.339 / 0.339    0.230 / 0.230    2.765 / 2.766
bist, typical          2.913 / 2.913    0.112 / 0.112    4.325 / 4.326
bist, fast             4.118 / 4.118    0.047 / 0.047    5.189 / 5.189
capture, slow, fill    17.786 / 17.786  0.348 / 0.349
capture, fast, fill    22.868 / 22.868  0.087 / 0.087
=====================  ===============  ===============  ===============

``scripts/compare_slack.py`` writes the full table from the two reports. The
worst paths are the base's, so the table shows no change beyond 1 ps. The
paths through the change (``make eco-paths``, functional mode, extracted
without fill):

=========================  =================  =================
endpoint                   slow: setup, hold  fast: setup, hold
=========================  =================  =================
snapshot flop D            +8.328, +1.578     +10.353, +0.506
``read_shift[0]`` D        +4.871, +1.454     +7.953, +0.521
``read_shift[10]`` D       +7.593, +1.466     +9.113, +0.525
=========================  =================  =================

The input from ``spi_mosi`` comes from behind the base's hold delay cells, so
the new decode keeps the base's hold margin at the read register. No
repeater was needed on the 1,288 um of ``eco_output_busy``, whose slew and
capacitance the electrical check passed.

Sign-off
--------

``signoff run signoff/cuanza_eco.toml --record`` on the layout of commit
a954e70 (``make signoff-eco SIGNOFF_FLAGS=--record``, 76 minutes at six
jobs) ended SIGNOFF PASS with 30 checks passed. From its report:

- frozen: 8 of 8 items, the clock tree with one change allowed (the snapshot
  flop); cells added, removed, moved and resized 0, nets routed again 43
- equiv 6 of 6 against the patched RTL synthesized, rtl 7 of 7 (230 of
  17,036 compare points rest on random cycles)
- bench 17 of 17 and gatesim 24 of 24 with the patched bench, coverage
  99.3% of lines and 98.7% of branches, mutants 93.3% and 85.0%
- routing 0 violations, antenna 0, DRC and LVS clean, power 131.9 mW, static
  drop 0.37%

What failed on the way
----------------------

- The spare cells carry dont_touch, so the first connection stopped with
  ODB-0370. The script lifts it for each edit and sets it again.
- The first wiring took ``shift[1]``, ``shift[2]`` and a reset net that
  already had eight loads. The sign-off command's electrical check failed
  fanout at every mode and corner (9 against 8). The script now takes only
  nets with room, which moved the address decode to the inverted copies of
  ``shift[1]`` and ``shift[2]`` and the reset to another leaf.
- The first output-busy gate took ``out_valid`` from its register beside the
  east pads, which added 700 um to the output pad's net. An inverted copy
  beside the FIFO serves instead, with 41 um more wire.
- A sub-make of the own checks that pointed the layout folder at revision 1
  ran the change's stage again on its own result and removed it. The stage
  now names the base's results by their own path.
- OpenROAD's ``select`` does not work without its GUI, so the picture is
  drawn by ``eco/eco_image.py`` in KLayout from the DEF.

Own checks
----------

The release rests on one call of ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 95a413d, which adds only the copies of the locked
files to a954e70. The checkout lay beside the locked files, so both release
runs compared them. The call took 5 h 18 min, at most 26.3 GB in one
process, with other work running beside it:

==========================  =================================================
step                        result
==========================  =================================================
base, build                 synthesis and layout rebuilt the GDS of release
                            1.1 byte for byte (eda508e2...)
base, sign-off              SIGNOFF PASS, 30 checks passed; lock 3 of 3,
                            record 17 of 17; frozen, rebuilt, levels and
                            faults not applicable
base, own checks            all 10 passed, each also failing on its broken
                            input
revision 1, build           the change on the rebuilt base gave revision 1's
                            GDS byte for byte (84e43455...)
revision 1, sign-off        SIGNOFF PASS, 31 checks passed; lock 2 of 2,
                            record 17 of 17, frozen 8 of 8; rebuilt, levels
                            and faults not applicable
revision 1, own checks      all 11 passed, each also failing on its broken
                            input
==========================  =================================================

On revision 1's final layout, the own checks gave:

==========================  ================================================
check                       result on revision 1
==========================  ================================================
four-state reset            passed on the RTL and the final netlist
scan shift and share        every chain shifts; 4,841 of 4,949 flops on the
                            chains, the new snapshot flop named off them
                            with its reason (a spare flop has no scan input)
BIST, final netlist         000 clean, 3ff with a fault in each macro
spare cells                 17 used in clusters 21, 23 and 27, listed with
                            their nets; 51 clusters left whole, worst
                            distance to one 332.2 um, 1,895 cells beyond
                            250 um
decap                       passed
current density             21.7% of the DC limit worst (21.8% on the base)
TopMetal2 spacing           passed
floorplan                   passed
timing with fill            every mode as in the table above, the same as
                            on the working layout
strict antenna              31 rules, 0 markers; the late-diode copy fails
layers below Metal1         all 19 equal to the base's, fill included; the
                            copy with one Activ box more fails at 1/0
==========================  ================================================

The spare clusters that revision 1 used keep 10 cells for a second change:
cluster 21 a NAND2 and a flop, cluster 23 two inverters and two flops, and
cluster 27 a MUX2, an inverter and two flops. Of the 1,895 cells beyond
250 um of a whole cluster, 1,463 lie nearest cluster 21 at (1,519,
1,602) um, in the centre of the core (the predictor, the selector and the
register file), 308 nearest cluster 23 and 124 nearest cluster 27
(``make eco-spares``).

The earlier release call of release 2.0 (``make signoff-eco
SIGNOFF_FLAGS=--release`` on a clean checkout of a954e70, 2 h 21 min) lay
outside the locked files' folder and ran neither the base's checks nor the
comparison of the layers below Metal1; the call above replaces it.

The PDK's extra rules
---------------------

``make eco-extra SIGNOFF_CORES=2`` on revision 1's GDS (SHA-256 84e43455...)
ended ``PASS  drc  3 of 3 items passed`` after 11,484 s (3 h 12 min, at most
21.4 GB in one process; with two jobs the extra deck runs as one process).
Earlier starts had ended past the deck's 180-minute time-out beside the
release call, or were stopped for want of memory beside the 100 MHz grade's
sign-off runs. ``make eco-extra-compare`` compared its markers with those of
the base's run of ``make signoff-extra`` on release 1.1's GDS (commit
b91d62a), database by database, the base's six parts of the extra deck taken
as one::

  back.lyrdb: 1029 markers in the reference, 1029 compared, 0 only in the reference, 0 only compared
  density.lyrdb: 0 markers in the reference, 0 compared, 0 only in the reference, 0 only compared
  extra.lyrdb: 0 markers in the reference, 0 compared, 0 only in the reference, 0 only compared
  front.lyrdb: 0 markers in the reference, 0 compared, 0 only in the reference, 0 only compared
  wells.lyrdb: 0 markers in the reference, 0 compared, 0 only in the reference, 0 only compared
  marker comparison passed: 0 report database(s) differ

The only markers are the same 1,029 uncounted Pad.fR markers where the PDK's
bond pads abut their pad cells (612 on Metal2, 78 each on Metal3 to
TopMetal1, 105 on TopMetal2), marker for marker, and none lies on the new
metal or its fill. The same comparison fails on a copy with one marker more.

Not checked
-----------

- The metal fill differs from the base's by a few hundred boxes on Metal2 to
  Metal5 around the new wires (Metal2 208,788 against 208,794, Metal5
  215,843 against 215,662); the layers below Metal1 are equal.
