# Place and route runs in laypnr, which takes OpenROAD's command line, Tcl and
# the flow scripts unchanged. Pictures stay with OpenROAD itself, because it
# cannot read laypnr's databases: they go across as DEF.
PNR ?= /usr/local/bin/laypnr
PNR_VIEWER ?= openroad
