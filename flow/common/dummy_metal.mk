# DUMMY METAL
# Drawn Metal4 raises its density where the kit's filler cannot go, between
# the reserved tracks. The pattern is chosen in run record 019.
DUMMY_ARGS := --dummy-layer Metal4 --dummy-length 50 --dummy-gap 0.42 --dummy-shortest 1.0
