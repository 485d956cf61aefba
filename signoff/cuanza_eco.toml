include = "signoff/cuanza_layout.toml"
name = "cuanza-eco"
design = "build/eco/design.json"

[vars]
layout = "build/eco/pnr/results/ihp-sg13g2/cuanza/base"
base = "build/pnr/results/ihp-sg13g2/cuanza/base"

[files]
synth = "build/eco/syn/cuanza_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# decks
# as for the base, the extra rules run on their own
[decks]
extra_rules = false

# metal-only change
# The spare cells that the change uses take new inputs and drive new nets.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "revision 1 is made in metal only, with the spare cells that the base carries; the spare flop that becomes the output-idle snapshot joins the snapshot clock's tree"

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
