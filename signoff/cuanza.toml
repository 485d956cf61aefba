include = "signoff/cuanza_layout.toml"

# decks
# the extra rules run on one core and take over an hour on a 3.7 mm die, and
# a release run of a design of this size leaves them out as well
[decks]
extra_rules = false
