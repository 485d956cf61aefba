Fill rules
==========

The fill of the last whole sign-off run's layout (commit e3b242e) met the
density windows with extra passes of 0.5 um boxes on Metal2 to Metal5. The
fill rules of the PDK's maximal deck, which the sign-off deck of a design of
this size leaves out, flag them::

  M2Fil.a1  Min. Metal2:filler width = 1.00   403,430 markers
  M3Fil.a1  Min. Metal3:filler width = 1.00   247,841 markers
  M4Fil.a1  Min. Metal4:filler width = 1.00   105,572 markers
  M5Fil.a1  Min. Metal5:filler width = 1.00   209,908 markers

Cause
-----

The fill placed fixed boxes (4 x 4 or 3 x 3 um, then 1 x 1 um on a fixed
pitch). The gaps between wires in busy routing are irregular and mostly 1.4
to 4 um wide, and those patterns used little of them. The window that needed
the small boxes was the centre of the core (x 1,200 to 2,000, y 1,600 to
2,400 um, 9.6% drawn Metal2), not the channels between the banks: without
the small boxes it fell to 22.1% on Metal2 and 21.7% on Metal3, against the
minimum of 25%. Near the monitor corner the whole outline of every pad-ring
cell blocked every layer, although the pad fillers and corners hold no
Metal2, so the corner's windows depended on the fill inside the box.

Fix
---

``flow/fill_tiles.py`` now covers open areas with a grid of 4.99 um boxes at
2.0 um spacing, and fills the gaps between wires with strips along the
layer's routing direction, 4.99, 3, 2, 1.4 and 1.0 um wide, 0.42 um from
wires and from each other, cut to 5 um or less. A cell blocks a metal only
where it has that metal, so fill goes over the pad fillers and corners on
Metal2 and over the macros on Metal5 and the top metals. A 200 um tile takes
no more strips once it reaches 55%. The script stops, writing no GDS, if a
fill shape is narrower or longer than the layer allows (seen once with a
0.5 um pass added: ``2012 shapes narrower than 1.0 um``). It runs on four
threads in 1.5 minutes, against 10, and writes the GDS without timestamps,
so that two runs give the same bytes.

Results
-------

On the layout of commit e3b242e, with the PDK's decks run on the filled GDS
(the fill sections of the maximal deck taken from the PDK's file at run time,
its ``run_drc.py`` with the fill tables, and ``run_drc.py --density_only``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - rules
     - before
     - after
   * - M2Fil.a1 to M5Fil.a1
     - 966,751
     - 0
   * - the other fill rules of the maximal deck (AFil.a/a1/b/i,
       GFil.a/b/c/f/j, M1Fil to M5Fil a1/b/d, TM1Fil and TM2Fil a/b/d) and
       of the fill tables (AFil.c/c1/d/e/j, GFil.d/e/i, M1Fil to M5Fil
       c/a2, TM1Fil and TM2Fil c/a1)
     - 0
     - 0
   * - off-grid on the ten fill layers
     - not run
     - 0
   * - density rules, 800 um windows included
     - 0
     - 0
   * - density rules, with the monitor box's fill deleted
     - 2 (M2Fil.h)
     - 0

With the box emptied, the old fill failed M2Fil.h in the windows
(2800, 2880) to (3600, 3680) at 24.68% and (2880, 2880) to (3680, 3680) at
23.82%. The lowest windows of the new fill:

==========  =====  ===============================
layer       die    lowest 800 um window
==========  =====  ===============================
Activ       39.2%  30.2% at (2880, 2400)
Metal1      43.4%  37.9% at (2880, 2000)
Metal2      41.6%  30.3% at (1200, 1600)
Metal3      50.3%  33.6% at (1200, 1600)
Metal4      53.9%  41.8% at (1200, 1600)
Metal5      55.0%  36.6% at (1600, 1200)
TopMetal1   41.4%  no window rule
TopMetal2   44.4%  no window rule (24.4% before fill)
==========  =====  ===============================

The fill tables also report 9,064 ``metal1_pin_Offgrid`` markers on Metal1
pin shapes inside the SRAM macros and the pad clamp cells, which the unfilled
GDS holds too; they are not fill.

Released layout
---------------

On the layout of commit ebe9d0b, which is the release's byte for byte, the
same script writes 0.94 million shapes (Metal2 208,794, Metal3 165,685,
Metal4 193,509, Metal5 215,662) in 92 s. On that GDS (SHA-256 eda508e2...):

- the 30 fill rules of the maximal deck (its fill sections taken from the
  PDK's file at run time, AFil.a to TM2Fil.d): 0 errors, in 90 s
- the PDK's ``run_drc.py`` with the tables ``metalnfiller``, ``activfiller``,
  ``gatpolyfiller``, ``topmetal1filler`` and ``topmetal2filler``: "No DRC
  violations detected in the layout", in 402 s
- the whole sign-off run's DRC, with the density rules: 0 violations
  (``runs/signoff_run.rst``)

The same run-time deck of fill sections reports the 966,751 width markers
above on the fill of commit e3b242e, so it reads the fill. Neither run is the
sign-off command's; its DRC with the extra rules was not run to the end
(``runs/signoff_run.rst``, section The PDK's extra rules).

Not run here: the rest of the maximal deck on the new fill, timing with fill
(``runs/fill_timing.rst``) and LVS.
