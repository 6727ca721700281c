include = ["signoff/cru.common.toml"]

# DECKS
# The kit's extra rules take over an hour on the 7.7 mm2 die, so the routine
# run leaves them out. They run with signoff/cru_extra_rules.toml on the same
# GDS in make signoff, and passed with no marker on the GDS of runs 012 and
# 014 (run records 013 and 014, DRC with the kit's extra rules).
[decks]
extra_rules = false
