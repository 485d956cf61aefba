Timing after fill
=================

The sign-off command extracts the routed database and does not see the
density fill, which lies in the GDS alone. Fill shapes put into the database
as fill do not change its extraction either: 218,089 boxes created on Metal3
of the final database left the extracted SPEF the same but for its date line.
The project's own check therefore carries the fill into an extraction of its
own (``make signoff-fill-timing``, ``flow/fill_timing.mk``): it reads the fill
shapes of the final GDS (``scripts/fill_boxes.py``), adds them to a copy of
the routed database as grounded metal of a net of their own, extracts with
the kit's rules and the sign-off run's cut resistances, and times every mode
at the slow and the fast corner, one corner a session, against the same
extraction without the fill. Grounded fill is the upper bound of the
capacitance that floating fill adds, since the extractor has no floating-fill
model. It fails on a negative slack, on a missing report section or on a GDS
without fill.

Run on the layout of commit ebe9d0b (``build/fill_timing_final``), with the
893,217 metal fill shapes of that layout, slack in ns:

=======  ======  ============  ===========  ===========  ==========  ===============
mode     corner  setup before  setup after  hold before  hold after  wire capacitance
=======  ======  ============  ===========  ===========  ==========  ===============
func     slow    +0.299        +0.206       +0.259       +0.348      480.4 to 570.6 pF
func     fast    +4.099        +4.082       +0.057       +0.087      377.5 to 448.4 pF
shift    slow    +17.023       +15.464      +0.259       +0.348      as func
shift    fast    +23.090       +22.868      +0.057       +0.087      as func
bist     slow    +0.299        +0.206       +0.259       +0.348      as func
bist     fast    +4.099        +4.082       +0.057       +0.087      as func
capture  slow    +18.429       +17.786      +0.259       +0.348      as func
capture  fast    +23.090       +22.868      +0.057       +0.087      as func
=======  ======  ============  ===========  ===========  ==========  ===============

Capture mode (``constraints/cuanza_capture.sdc``: ``test_mode`` high,
``scan_en`` low, ``clk`` at 20 MHz on every domain) joined the check later.
Its rows come from the same SPEF files, timed by hand with the check's
script (``build/capture``); its worst hold is the functional one (line buffer
1's address from ``u_core.u_frame.s1_column[9]``), and the crossings that test
mode turns into paths on ``clk`` have more slack than that.

The fill adds 18.8% to the wire capacitance and costs 0.093 ns of setup at
the slow corner, on the worst path (``in_valid`` to
``u_core.u_input.rise_valid``), which keeps +0.206 ns. Hold gains from the
slower wires. The largest change on one net is the wire from the scan output
gate of chain 2 to its pad (``scan_out_gate_2_x``), from 320.2 to 470.5 fF at
the slow corner, on a shift-mode output path with over 15 ns of slack. No
keep-out of fill from critical nets was needed.

The "before" figures come from the check's own extraction, which reads 4.6%
more wire capacitance than the sign-off run's. On the earlier layout of
commit e3b242e the same check, fed the sign-off run's own SPEF, gave setup
+0.717 and hold +0.569 ns at the slow corner against the sign-off run's
+0.716 and +0.563 ns, so the timing set-up is the sign-off run's.

On that earlier layout and its fill of 3.51 million shapes the fill cost
0.069 ns of setup (+0.664 to +0.595 ns) and added 13.4%.

Bad inputs, on the layout of commit e3b242e (``make -f flow/fill_timing.mk
fill-timing-bad``): a GDS without
fill stops the box list (``no metal fill (datatype 22) in the top cell``), an
empty list stops the extraction, and 2,587 boxes at the least spacing around
the 23 nets of the worst setup path and its launch clock take functional
setup to -0.286 ns, on which the check fails.

Not modelled: floating fill (grounded is the bound), Activ and GatPoly fill,
and the power of the workload with fill, which the sign-off run computes
without it. The fill adds 18.8% to the wire's share of the switched
capacitance. As an upper estimate, were all 40.1 mW of the run's power outside
the pads 18.8% higher, the static drop on VDD, which follows the current,
would rise from 0.37% to 0.44% at the workload (0.55% at 1.25 times the
power, against 2%).
