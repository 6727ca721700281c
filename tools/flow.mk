# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTH_THREADS = 6
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Runs tools/synth.tcl; the first argument is the build folder of the level.
define run_synthesis
mkdir -p $(1)/stages $(1)/reports
rm -rf $(1)/stages/*
env SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF="$(TECH_LEF_FILE)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(2) SYNTH_SOURCES="$(3)" \
  SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(1)/stages \
  SYNTH_REPORTS=$(1)/reports SYNTH_NETLIST=$(1)/$(2).v \
  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; exit 1)
grep -E "FLOW-040|FLOW-042|FLOW-046" $(1)/synth.log | tee $(1)/reports/summary.txt
endef

# LAYOUT
# The flow runs the layout tool with a fixed thread count, so that runs repeat
# exactly.
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_THREADS = 6
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) PNR_TOOL=laypnr

# The tree builder spends skew on slack unless -max_skew bounds it. The
# partition's registers are held to 150 ps, because the memories' early clock
# is measured from their mean arrival. A slew aim of 140 ps at the registers
# lets the leaves use smaller buffers. CTS_ARGS replaces CTS_CLUSTER_SIZE, so
# the leaf fanout is repeated here.
PARTITION_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.14

# Clock trunks that drive clock gates fall outside the router's clock layer
# range, so the global route hook gives them their layers by net.
PARTITION_TOOL_ARGS = CTS_ARGS="$(PARTITION_CTS_ARGS)" CLOCK_TRUNK_TCL=$(PROJECT)/tools/clock_trunks.tcl
