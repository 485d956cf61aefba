100 MHz speed grade
===================

The speed grade runs release 2.0's function with the core clock and memory
BIST at 10.0 ns. Its limits are the 85 MHz part's with that period
(``signoff/cuanza100.limits.toml``), and it is signed off as ``cuanza100``.

Release 2.0 at 10 ns
--------------------

The first measurement timed release 2.0's routed layout (revision 1, GDS
84e43455...) against the grade's limits and constraints::

  signoff run signoff/cuanza100.toml --only slack,clocks,electrical -j 4 \
    -D layout=build/eco/pnr/results/ihp-sg13g2/cuanza/base --out build/signoff100-measure

``clocks`` and ``electrical`` passed. ``slack`` failed setup in the
functional and BIST modes at the slow corner only::

  fail setup/func/slow_1p08V_125C: -0.93732 ns (at least 0),
       u_core.u_table.u_bank[5].u_sram.u_macro/A_DOUT[13] to u_core.u_table.candidate[6]$_DFF_PN0_/D;
       77 of 11604 endpoints miss, by 41.17 ns in all

Setup at the typical corner had +1.285 ns, at the fast corner +2.354 ns.
Hold had +0.047 ns at the fast corner and shift mode had +17.1 ns of setup,
as at 85 MHz. The failing endpoints sort into these classes by cause:

===============  ===================================================  =========  =======
class            paths                                                endpoints  worst
===============  ===================================================  =========  =======
bank read        bank ``A_DOUT`` to ``u_table.candidate``             32         -0.937
output           ``out_ready`` to ``u_out.out_data``,                 26         -0.921
                 ``taken``, ``out_valid``
BIST             bank ``A_DOUT`` to ``u_sram.bist_fail``              8          -0.883
range coder      ``u_coder.range_top`` to ``s12_low``                 3          -0.403
table stall      ``u_table.stalled`` to ``u_select.s6_difference``    4          -0.400
line buffer      line buffer ``A_DOUT`` to ``u_pred.s3_key``,         3          -0.279
                 ``s3_p``
selector         ``u_pred.s4_p`` to ``u_select.s5_scaled_p``          1          -0.151
===============  ===================================================  =========  =======

No input, context model, table update or shift path failed. The bank enable
path from ``u_table.s5_match_slot`` to a bank's ``A_MEN`` had +0.029 ns, so
a larger bank clock advance alone would move the bank read's miss onto the
enable.

The worst bank read spent 9.36 ns in the macro's clock to output and 3.42 ns
after it, mostly in two ``sg13g2_buf_1`` repeaters driving 180 and 140 fF at
0.9 ns slew. At 85 MHz that path had 0.83 ns to spare, so repair had left
it alone. The output class is set by the clock plan. The forwarded clock
left from the root of the register tree, behind its four delay cells, and
reached the ``out_clk`` pad 3.68 ns after the output registers' clock, which
left 0.18 ns for ``out_ready``'s fan-out and hold mux after its pad. On the
other side, ``out_data`` had +1.00 ns with a 1.16 ns hold delay cell in every
bit.

Attempts
--------

Each attempt was taken from the netlist through detailed routing in its own
folder (``build/g100-tN``, eight threads, about six minutes), judged on the
flow's reports after the tree and global routing, and its routed layout was
timed by ``signoff run signoff/cuanza100.toml --only slack,...`` with its own
output folder. The netlist of every attempt is the same: the release 2.0
sources synthesized against ``constraints/cuanza100_func.sdc`` (30,040 cells
against 30,204 at 11.764 ns).

t1: constraints at 10 ns and the forwarded clock's tap
  The netlist and every repair aim at 10 ns. The forwarded clock leaves the
  register tree's delay chain after its first cell, so ``out_clk`` reaches its
  pad about 1.9 ns earlier against the output registers than at 85 MHz, and
  ``out_data`` needs no hold delay. The shift mode holds the input bus by
  case analysis, since the tester keeps it still, so the shift hold repair no
  longer pads the bus and the FIFO entries that it writes (227 cells kept
  from later repair, where release 2.0 had 547). After the tree the flow read
  WNS -0.513 ns and TNS -11.3 ns, at global routing 0.000 with an overflow
  of one track on one edge. Routed, sign-off read WNS -0.301 ns, TNS
  -0.655 ns and 4 endpoints: three bank ``bist_fail`` flags and
  ``candidate[30]`` from bank 4. Bank inputs now had at least +0.93 ns
  (``A_MEN`` of bank 4), so the advance could rise.

t2: bank clock advance 3.1 ns
  The register tree's delay chain took five cells and the advance 3.29 ns
  (2.98 ns with derates). Every register path met at sign-off: the coder's
  ``s12_low`` +0.022 ns, bank reads +0.112 ns, BIST +0.119 ns. Two items
  failed: ``out_data[18]`` at its pin by -0.102 ns, and shift-mode hold at
  the fast corner from ``spi_mosi`` by -0.009 ns.

t3: useful skew at the coder and a setup ECO
  A delay cell and a buffer on each leaf of ``u_coder.s12_low`` (18 cells, 41
  registers) give the coder's loop about 0.4 ns, since the register's fan-out
  has over 7 ns. A setup repair on the routed layout at the slow corner was
  tried beside the hold ECO and dropped: its own extraction read setup at
  -2.77 ns where the timing of the same wires read -0.10 ns, and its 67 cells
  changed nothing. ``out_data[18]`` still missed by 0.10 ns. Its register
  drives the scan link to ``out_data[13]``, 750 um south, on the net to its
  pad (0.20 pF of wire).

t4 and t5: output pads on nets of their own
  Each output pad's net now ends at the pad, and a ``sg13g2_buf_2`` beside
  the register takes the scan link and the hold mux. Placed in the tree
  stage (t4), the buffers found no pad net with other loads yet, and the scan
  chains ordered again in the shift hold session then removed them, so the
  step moved into that session, after the chains are ordered (t5, 15 pads).
  ``out_data`` then had +0.35 ns at worst in the flow's timing. The routed
  ECO, asked to repair shift-mode hold below 30 ps to 0.1 ns, added 115 delay
  cells on ``rst_n`` and ``spi_cs_n`` in shift mode, which broke their
  functional bounds by 0.11 ns (``rst_n`` to the reset bypass mux, 10 ns, and
  ``spi_cs_n`` to the snapshot synchronizer, 55 ns).

t6: spi_mosi still in shift mode, and a routed ECO target of 30 ps
  The tester holds ``spi_mosi`` still in shift mode too, whose hold delay
  had sat on the SPI data path, and the routed ECO repairs hold where its
  timing reads under 30 ps but aims only 0.05 ns above its own extraction.
  Every setup, hold, recovery and removal check met at sign-off (``slack``
  63 of 63 items), ``electrical``, ``constrained``, ``exceptions`` and
  ``sdc`` passed. ``clocks`` failed one item::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.7364 ns (at most 1.5),
         u_core.u_reset.u_in_sync.second$_DFF_PN0_/CLK at 2.949, mean 4.686;
         23 of 4810 port registers over

  In shift mode the input and SPI domains take ``clk`` from a branch of their
  own at the pad, while the register tree sits behind the delay chain of the
  bank clock advance. The larger advance had moved the tree's mean arrival
  0.64 ns later.

t7 to t9: the test clock branch held back
  A delay cell ahead of the test clock branch (``sg13g2_dlygate4sd3_1``,
  about 0.6 ns) brought the port skew within its bound (t7, ``clocks`` 27 of
  27), but shift-mode removal then wanted more delay on ``rst_n``, and the
  routed ECO put 17 cells on its trunk: ``rst_n`` reached the test bypass
  mux of the input domain 10.48 ns after the pad, over its 10 ns functional
  bound. That bound had ended at the mux's test input, which functional mode
  holds off by case analysis, so it now ends at the registers that
  ``rst_n`` reaches (t8). ``spi_cs_n`` then broke its bound to the snapshot
  synchronizer by 0.39 ns (the routed ECO's 25 cells for shift-mode hold),
  and the tester holds it high in shift mode as well (t9). A shorter delay
  cell (``sg13g2_dlygate4sd2_1``, t9) left the port skew at 1.664 ns, and
  three scan lockup latches had landed on clock leaves that already drove
  eight pins, so ``electrical`` failed on a fan-out of 9.

t10: lockup latches on leaves with room
  A lockup latch took the clock leaf of its run's last flop even where that
  leaf already drove eight pins. It now takes the nearest leaf of the run
  with room, which left every clock net within the fan-out limit of 8. With
  the 0.6 ns test clock delay again, ``clocks`` passed (port skew in shift
  mode 1.432 ns of 1.5), but bank 4's read missed by 0.137 ns at sign-off
  (two endpoints) and a repeater on it drove 301.8 fF against the 300 fF
  limit.

t11: advance 3.4 ns, the test clock taken from the delay chain
  The advance target rose to 3.4 ns (3.81 ns reached, 3.43 ns with derates),
  and repair keeps a tenth of every capacitance limit in hand. The test clock
  branch now leaves the register tree's delay chain after two of its six
  cells, so that the input and SPI domains follow the tree in shift mode
  whatever the advance. Every bank read had at least +0.29 ns and every bank
  input +0.245 ns in the flow's timing, but ``out_data`` kept only
  +0.075 ns, since the forwarded clock, still after the first cell, now led
  the output registers by one cell more.

t12 and t13: the forwarded clock after two cells, lockup latches beside their leaf
  The forwarded clock now leaves the delay chain after its second cell, one
  cell later than in t11. A lockup latch that cannot take its run's last leaf
  takes the leaf with room whose driver lies nearest the latch: in t11 the
  nearest flop's leaf had put ``scan_lockup_2_0`` at the end of a long wire,
  with a clock slew of 387 ps at the typical corner against 150 ps (t12 kept
  that). In t13 every check of the six run passed:

  ==========================  =========  =========
  figure                      t11        t13
  ==========================  =========  =========
  setup, slow corner          +0.102 ns  +0.202 ns
  hold, fast corner           +0.070 ns  +0.059 ns
  port skew, worst            0.933 ns   0.930 ns
  clock slew, typical         387 ps     64 ps
  ``out_data`` at its pins    +0.075 ns  +0.303 ns
  ``out_ready``               +0.790 ns  +0.773 ns
  worst bank read             +0.292 ns  +0.639 ns
  worst bank input            +0.245 ns  +0.804 ns
  ==========================  =========  =========

  (setup, hold, skew and slew from ``signoff run --only
  slack,clocks,electrical,constrained,exceptions,sdc``, the rest from the
  flow's extraction at the slow corner.)

Own checks before the record
----------------------------

The own checks of ``make signoff`` ran on t13 one by one, beside the
release call of revision 1. Reset four-state, scan shift and share, BIST on
the final netlist, spares (225.0 um worst), decap, TopMetal2 and the
floorplan passed. Timing with the fill failed twice:

- ``out_valid`` at its pin lost 0.30 ns to the fill (+0.24 to -0.06 ns), on
  a register 0.2 pF of wire away from its pad.
- Scan capture failed hold by up to 4.0 ns from ``spi_cs_n``, ``spi_mosi``
  and the input bus, because shift mode no longer put delay on their paths
  and the capture constraints still let the tester change them at the clock
  edge. The grade's capture constraints (``cuanza100_capture.sdc``) now have
  the tester change them no sooner than 8 ns after a rising ``clk`` edge;
  their hold in capture then had +0.325 ns at the slow corner and +0.079 ns
  at the fast one (t15).

t14: a delay cell on the forwarded clock
  ``out_clk`` takes a ``sg13g2_dlygate4sd2_1`` after the chain's second cell:
  ``out_data`` +0.806 ns and ``out_ready`` +0.443 ns. Bank 5's ``A_WEN`` now
  missed by 0.029 ns and bank 4's read kept +0.193 ns, where t13, with the
  same advance, had +0.80 and +0.64 ns: where repair stopped, not the clock,
  set the bank margins.

t15: a setup margin of 0.4 ns for repair
  Every check met before fill (worst +0.103 ns at bank 5's inputs), but with
  the fill the bank inputs lost up to 0.55 ns on their long buses::

    u_core.u_table.u_bank[7].u_sram.u_macro/A_ADDR[10]  11.839  12.284  -0.445 (VIOLATED)
    u_core.u_table.u_bank[5].u_sram.u_macro/A_WEN       10.909  11.343  -0.434 (VIOLATED)

  while the reads kept +0.084 ns. Of the 65 bank-input paths under 0.6 ns,
  48 start at the write buffer's slot addresses, 5 at its slot flags and 12
  at the predictor's key.

t16: an early branch for the registers that feed the banks
  The four slot clock gates and the slot flags of the write buffer, the
  predictor's stage 3 registers and the two line buffers that feed them take
  their clock from a branch of their own, two delay cells before the end of
  the chain (64 clock pins). Their inputs had over 3 ns to spare. With the
  fill, the bank inputs then kept about +0.00 ns and the reads fell to
  -0.136 ns (``candidate[31]``), the best result with fill of all attempts.
  Sign-off failed the reads by 0.083 ns, and a lockup latch on an early leaf
  2.9 mm away loaded that leaf with 313 fF against 300.

t17: useful skew at the candidate registers
  The candidate registers take the same delay cell and buffer as the coder's
  low register: every check of ``slack`` passed at sign-off (+0.352 ns), with
  bank reads and inputs at +0.39 ns or more. With the fill one net alone
  failed, bank 0's ``A_MEN`` (-0.463 ns), whose wire capacitance rose from
  289 to 447 fF.

t18 and t19: lockup latches beside their clock leaf
  Moving only the latches that changed leaf (t18) left ``scan_lockup_2_0``
  on its run's last leaf, 2.9 mm away (1.26 ns clock slew). Every lockup
  latch now takes its place beside its leaf's driver (t19): ``slack``,
  ``clocks``, ``electrical``, ``constrained``, ``exceptions`` and ``sdc`` all
  passed, with setup +0.260 ns and hold +0.091 ns.

With the fill, t19 again failed one net, bank 5's ``A_WEN``::

  u_core.u_table.u_bank[5].u_sram.u_macro/A_WEN   10.990   11.497   -0.507 (VIOLATED)
  u_core.u_table.candidate[9]$_DFF_PN0_/D         15.422   15.302    0.120 (MET)

t20, from a scratch setting that was not kept, capped every wire at 800 um
before global routing (923 repeaters in 853 nets). It passed ``slack``,
``electrical`` and ``clocks`` before fill, but with the fill it missed by
0.428 ns at ``out_data[19]`` from ``out_ready`` and by 0.349 ns at bank 0's
``A_MEN``: shorter wires did not take the fill's capacitance off the bank
enables.

Timed with the same extraction and the period raised, t19 meets every path
at the slow corner at 10.6 ns (+0.093 ns) and misses at 10.5 ns by 0.007 ns.

t21: the fill kept away from the critical wires
  t19's routed layout, with a fill step that draws no metal fill within
  2.0 um of the wires of any net on a setup path under 1.0 ns at the slow
  corner (extracted routed wires without fill, func and bist), on the net's
  own layer and the metal layers above and below it. The slack bound covers
  the 0.84 ns that the fill took from t19's worst path, and the band keeps the
  fill five times its drawn space from the wire. The step
  (``flow/fill_keepaway.tcl``, ``scripts/keepaway_shapes.py``) chose 1,172
  nets, 10,691 wire segments; the fill lost 7% of its boxes on Metal4
  (2.760 to 2.569 mm2) and less on the others. The fill timing check, with
  the grade's own capture constraints::

       mode  corner  setup before  setup after  hold before  hold after  wire cap before  wire cap after  increase
       func    slow         0.329        0.325        0.329       0.343        480.47 pF       552.52 pF    +15.0%
       func    fast         3.078        3.103        0.093       0.101        377.51 pF       434.12 pF    +15.0%
      shift    slow        16.657       15.670        0.339       0.343        480.47 pF       552.52 pF    +15.0%
      shift    fast        23.513       23.398        0.093       0.101        377.51 pF       434.12 pF    +15.0%
    capture    slow        17.555       16.174        0.338       0.343        480.47 pF       552.52 pF    +15.0%
    capture    fast        23.513       23.398        0.093       0.101        377.51 pF       434.12 pF    +15.0%
       bist    slow         0.329        0.325        0.329       0.343        480.47 pF       552.52 pF    +15.0%
       bist    fast         3.078        3.103        0.093       0.101        377.51 pF       434.12 pF    +15.0%

  Every mode passes with the fill. The same own checks as for t19 (reset
  four-state, scan, BIST, spares, decap, TopMetal2, floorplan, fill timing)
  passed on this GDS (SHA-256 40b6d58c...). t19's fill timing run had read the
  85 MHz part's capture constraints for its capture mode, which let the
  tester change the input bus at the clock edge; the check now reads the
  grade's.

Result
------

The final layout is t21: t19's routed layout with the fill kept away from
the critical wires. Three different causes were fixed after the first
closing layout (t13): the forwarded clock's balance against the fill (t14),
the bank inputs' launch (t16 and t17) and the clock leaves of the lockup
latches (t19). Each time a single long bank enable or address net, or the
bank reads, took the fill's 18% of wire capacitance, 50% on the worst net,
and missed by 0.14 to 0.51 ns. The fourth fix took the fill off those wires
(t21), which leaves them 15% more capacitance in all and keeps
+0.325 ns at the slow corner with the fill.

The whole sign-off run on record, ``signoff run signoff/cuanza100.toml -j 6
--record`` on t21 (GDS SHA-256
``40b6d58c38e70446155fd3ab13861596a44d8cbf0f92ea83c9d3b24a1b0123f9``, layout
of commit 4aec9b1), took 1 h 21 min (at most 25.8 GB in one process) and
ended::

  SIGNOFF PASS cuanza100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock 3 of 3, bench 17 of 17, slack 63 of 63, drc 3 of 3, lvs 25 of 25,
ir 2 of 2 and routing 5 of 5 items passed; it wrote the grade's 15 figures
to ``runs/signoff.csv`` (commit ea9fca7).

Release 3.0 stands on one call of ``make signoff-100 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` on a clean checkout of commit ea9fca7, beside the locked
files: 2 h 14 min, at most 25.9 GB in one process. It rebuilt the GDS above
byte for byte from the committed files (synthesis and layout in six
minutes), and every step passed::

  SIGNOFF PASS cuanza100: 30 passed; not applicable: frozen, rebuilt, levels, faults

with lock 3 of 3 and record 17 of 17, then the own checks: reset
four-state, scan shift through the three chains of 1,614 flops and the
share (4,842 of 4,950 flops), BIST on the final netlist with a fault in each
macro, spares (225.4 um worst), decap, current density (25.3% of the DC
limit at 1.25 times, on VSS Metal1), TopMetal2, floorplan (53.4%), fill
timing in every mode and scan capture (the table of t21, each check also
failing on its broken input) and the strict antenna check.

Not run to the end: the PDK's extra DRC rules on the grade's GDS (``make
extra-100 SIGNOFF_CORES=2``). The first start ran beside revision 1's
extra-rules run and was stopped for want of memory after 64 minutes, the
second after 52 minutes (the extra deck at 11.2 GB, still in its first
hour), to leave the memory to revision 1's run. The sign-off run's own DRC
of the grade, density included, passed (0 markers but the 1,029 uncounted
Pad.fR at the bond pads).

=======  ==========================================  ==========  ==========  ======  ==============
layout   change                                      setup (ns)  with fill   hold    utilization
=======  ==========================================  ==========  ==========  ======  ==============
85 MHz   release 2.0 timed at 10 ns                  -0.937                  +0.047  53.4%
t1       constraints at 10 ns, forwarded clock tap   -0.301                  +0.042  53.3%
t2       bank clock advance 3.1 ns                   -0.102                  -0.009  53.4%
t6       spi_mosi still in shift mode                +0.183                  +0.053  53.4%
t9       test clock delay cell, spi_cs_n still       +0.084                  +0.056  53.4%
t10      lockup latches on leaves with room          -0.137                  +0.045  53.4%
t11      advance 3.4 ns, test clock from the chain   +0.102                  +0.070  53.4%
t13      forwarded clock after two cells             +0.202      -0.061      +0.059  53.4%
t15      repair setup margin 0.4 ns                  +0.117      -0.445      +0.063  53.4%
t16      early branch                                -0.083      -0.136      +0.091  53.4%
t17      candidate registers skewed                  +0.352      -0.463      +0.095  53.4%
t19      lockup latches beside their leaf            +0.260      -0.507      +0.091  53.4%
t21      fill kept 2 um off the critical wires       +0.260      +0.325      +0.091  53.4%
=======  ==========================================  ==========  ==========  ======  ==============

Setup and hold are the sign-off command's worst over every mode and corner
(``--only slack`` and the checks named above), the fill column is the fill
timing check's functional mode at the slow corner. The cell area grew from
617,279 um2 (t1) to 626,004 um2 (t19), 1.4%, by repair and the added clock
cells, against 627,726 um2 on release 2.0's layout
(utilization by the plan's formula, from ``scripts/check_floorplan.py``).
