include = ["signoff/cuanza.limits.toml", "signoff/cuanza_chip.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/cuanza_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/cuanza_shift.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/cuanza_bist.sdc"]
