include = ["signoff/cru.common.toml"]
name = "cru"

# The partitions are checked inside while their own run is open, and the
# front-end rules then ran for two hours on the filled die without finishing
# (run record 017), so every tool gets three times its usual time.
patience = 3

# DECKS
# The top's DRC with the kit's extra rules, run on its own with --only drc
# and --out, on the GDS of a whole run.
[decks]
extra_rules = true
