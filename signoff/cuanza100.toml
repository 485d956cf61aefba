include = ["signoff/cuanza100.limits.toml", "signoff/cuanza_chip.toml"]
name = "cuanza100"
design = "build/grade100/design.json"
# the routing check's last tile on this layout ran past its 30-minute time-out
patience = 3

[vars]
layout = "build/grade100/pnr/results/ihp-sg13g2/cuanza/base"

[files]
synth = "build/grade100/syn/cuanza_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cuanza100_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/cuanza100_shift.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/cuanza100_bist.sdc"]

# decks
# as for the 85 MHz part, the extra rules run on their own
[decks]
extra_rules = false
