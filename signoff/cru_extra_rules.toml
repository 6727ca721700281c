include = ["signoff/cru.common.toml"]
name = "cru"

# DECKS
# The top's DRC with the kit's extra rules, run on its own with --only drc
# and --out, on the GDS of a whole run.
[decks]
extra_rules = true
