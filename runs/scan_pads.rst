Scan pads dropped by synthesis
==============================

The first netlist synthesized from the RTL held 74 pads. ``scan_en`` and
``scan_in[2:0]`` are read by nothing until the chains are stitched, so
synthesis removed their input pads together with the unread nets. The pad ring
script stopped at the first port without a pad::

  Error: floorplan.tcl, 117 Port scan_in[0] is not wired to a pad.

The four pads are now instantiated with the ``keep`` attribute in
``cuanza_chip``, as the supply pads were already.

===============  ======  =====
figure           before  after
===============  ======  =====
pads in netlist  74      78
signal pads      56      60
===============  ======  =====
