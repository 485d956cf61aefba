include = "signoff/cuanza_layout.toml"

# decks
# the same layout with the kit's extra rules, in a run of their own
[decks]
extra_rules = true
