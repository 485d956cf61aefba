Static drop of the first grid
=============================

The grid was first built with TopMetal1 and TopMetal2 straps of 8 um at a
pitch of 100 um for each net. Its static drop was estimated on the placed
first RTL netlist at the slow corner, fed only at the ten core supply pads,
with a switching activity of 0.2 on every net (125 mW in all, against the
plan's estimate of about 100 mW for the workload)::

  Net              : VDD
  Worstcase IR drop: 2.03e-02 V
  Percentage drop  : 1.88 %

The worst cells were the clock gates of the context model, which sit in one
cluster. Their drop came mostly from the Metal1 rails between the TopMetal1
straps, so the TopMetal1 straps were made 6 um wide at a pitch of 50 um.

============================  ======  =====
figure                        before  after
============================  ======  =====
VDD drop (%)                  1.88    1.28
VSS drop (%)                  0.94    0.76
global route resource         8.69 M  8.38 M
gcell edges over capacity     1       1
setup WNS, placement (ns)     -1.120  -1.135
============================  ======  =====

These are estimates with a uniform activity and no workload. The
specification's 1.6% is judged by sign-off on the routed layout with the
workload's activity, which was not run. Current density was not checked.
