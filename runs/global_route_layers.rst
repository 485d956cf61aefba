Global routing capacity on Metal2
=================================

Global routing runs on Metal2 to Metal5 with the capacity of each layer cut
before routing, to leave the detailed router room at the cells' pins. With
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, the first route
left 15 gcell edges over the cut capacity by one track each, 12 of them on
Metal2, all in the table unit's bank multiplexer around (1830, 1930) um. The
repairs after it raised that to 23::

  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
  Metal2          686967         76111           11.08%             0 /  1 / 12

More congestion rounds changed nothing. Metal2 is now cut by 0.6:

==============================  ===========  ===========
figure                          Metal2 0.65  Metal2 0.6
==============================  ===========  ===========
edges over, first route         15           1
edges over, after repairs       23           4
tightest gcell, share of fill   96%          96%
wire length                     3,677 mm     3,676 mm
setup WNS, estimated wires      +1.084 ns    +1.086 ns
==============================  ===========  ===========

The four remaining edges lie in the same area, one track each over the cut
capacity and under the real one, and detailed routing ended with no
violation.

The count is not stable, though. After the netlist was placed again and the
clock hook changed, the same settings left 17 edges after the first route and
16 after the repairs, again one track each, all in the table unit around
(1980, 1915) um, where the tightest gcell is at 98% of what detailed routing
can fill. The route is therefore not free of overflow by the global router's
own count, and cutting the capacity further by trial was not pursued. The
lasting cure is more room for the bank multiplexer in placement.
