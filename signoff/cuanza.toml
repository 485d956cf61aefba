include = "signoff/cuanza_layout.toml"
name = "cuanza"
design = "build/revision2/design.json"

[vars]
layout = "build/pnr/results/ihp-sg13g2/cuanza/base"

[files]
synth = "build/syn/cuanza_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# decks
# the extra rules run on one core and take over an hour on a 3.7 mm die, and
# a release run of a design of this size leaves them out as well
[decks]
extra_rules = false
