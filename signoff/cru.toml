include = ["signoff/cru.common.toml"]

# DECKS
# The kit's extra rules take over an hour on the 7.7 mm2 die, so the routine
# run leaves them out. They run with signoff/cru_extra_rules.toml on the same
# GDS, and the record of that run stands in runs/ (run 013, top DRC with the
# extra rules).
[decks]
extra_rules = false
