# TOPMETAL2 STRAPS
# The top draws its TopMetal2 straps across the whole die and over the
# partitions, VDD and VSS in turn, so a strap lies every half pitch. The
# straps run along x and all four partitions stand at the same height, so
# one phase, taken from a partition's lower edge, holds for every copy. The
# top derives its grid offset from it, and the partition keeps its TopMetal2
# fill off the straps.
export TOPMETAL2_STRAP_WIDTH = 8.0
export TOPMETAL2_STRAP_PITCH = 60.0
export TOPMETAL2_STRAP_PHASE = 12.4
