# The tree builder spends skew on slack unless -max_skew bounds it. The top's
# taps are held to 150 ps like the partition's registers. The leaf fanout is
# repeated here because the flow's own clustering setting is replaced.
TOP_CTS_OPTIONS = -sink_clustering_size 8 -max_skew 0.15
TOP_TOOL_ARGS = TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" CLOCK_TRUNK_TCL=$(abspath tools/clock_trunks.tcl)
