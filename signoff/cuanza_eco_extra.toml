include = "signoff/cuanza_layout.toml"
name = "cuanza-eco"
design = "build/eco/design.json"
# the extra rules' own deck runs on one core, and beside other work it ran
# past three hours on this die
patience = 6

[vars]
layout = "build/eco/pnr/results/ihp-sg13g2/cuanza/base"

[files]
synth = "build/eco/syn/cuanza_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# decks
# revision 1's layout with the kit's extra rules, in a run of their own
[decks]
extra_rules = true
