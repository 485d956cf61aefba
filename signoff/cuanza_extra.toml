include = "signoff/cuanza_layout.toml"
name = "cuanza"
design = "design.json"

[vars]
layout = "build/pnr/results/ihp-sg13g2/cuanza/base"

[files]
synth = "build/syn/cuanza_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# decks
# the same layout with the kit's extra rules, in a run of their own
[decks]
extra_rules = true
