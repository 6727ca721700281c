# TOP LEVEL
# Included by the root Makefile. The partition's abstract (LEF and one Liberty
# view a corner) is read from PARTITION_VIEWS.
ifndef SYNTH_TOOL
include tools/flow.mk
endif
include tools/top.mk
FLOW_HOME ?= /opt/orfs/flow

TOP := build/top
TOP_THREADS ?= 6
PARTITION_VIEWS ?= build/partition/views
TOP_BASE_FILL ?=
TOP_SOURCES ?= rtl/cru_pkg.sv $(filter-out rtl/cru_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/cru.sdc
TOP_KEEP_MODULES := cru_hit_register cru_frame_control cru_command_decoder cru_async_fifo cru_config \
  cru_readout_sequencer cru_link_framer cru_reset_sync cru_sync
TOP_CONFIG := $(abspath flow/top/config.mk)
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/cru/base
TOP_LOGS := $(TOP)/logs/ihp-sg13g2/cru/base
TOP_REPORTS := $(TOP)/reports/ihp-sg13g2/cru/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) PROJECT_DIR=$(abspath .) WORK_HOME=$(abspath $(TOP)) FLOW_VARIANT=base \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) $(FLOW_TOOL_ARGS) $(TOP_TOOL_ARGS) NUM_CORES=$(TOP_THREADS)
TOP_DEF = ODB_FILE=$(abspath $(TOP_RESULTS))/$(1).odb DEF_FILE=$(abspath $(2)) \
  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(TOP)/$(basename $(notdir $(2))).def.log

TOP_FLOORPLAN_SCRIPTS := flow/top/config.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/partitions.tcl \
  flow/top/rows.tcl flow/top/pdn.tcl flow/top/post_pdn.tcl flow/top/strip_cells.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/reserved_tracks.tcl flow/common/check_reserved_tracks.tcl flow/common/route_layers.tcl \
  flow/top/route_layers.tcl flow/common/topmetal2_straps.mk
TOP_CTS_SCRIPTS := flow/top/clock_trunk.tcl flow/top/link_trunk.tcl flow/top/clock_balance.tcl flow/top/link_balance.tcl \
  flow/top/post_cts.tcl tools/top.mk flow/common/free_spare_flops.tcl flow/common/keep_spare_flops.tcl
TOP_GRT_SCRIPTS := flow/top/pre_grt.tcl flow/top/pin_diodes.tcl flow/top/port_diodes.tcl flow/common/padding.tcl \
  flow/common/clock_layers.tcl \
  tools/clock_trunks.tcl
TOP_ROUTE_SCRIPTS := flow/common/padding.tcl flow/top/post_drt.tcl flow/partition/clock_repair.tcl
TOP_PLACE_SCRIPTS := flow/common/padding.tcl flow/top/port_buffers.tcl flow/top/release_strips.tcl \
  flow/top/place_repair.tcl flow/top/scan_stitch.tcl scripts/report_placed_timing.tcl flow/top/report_clocks.tcl \
  flow/common/spares.tcl flow/common/share_ties.tcl flow/common/keep_spare_flops.tcl flow/common/spare_scan_hold.tcl

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top fill-top final-top check-layout-top picture-top clean-top

$(TOP)/stamps/synth.sha256: $(TOP_SOURCES) $(TOP_SDC) tools/top_synth.tcl \
    $(PARTITION_VIEWS)/cru_partition.lef $(PARTITION_VIEWS)/cru_partition_slow.lib FORCE
	$(content_stamp)

$(TOP)/stamps/floorplan.sha256: $(TOP)/stamps/synth.sha256 $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) \
    $(PARTITION_VIEWS)/cru_partition_fast.lib FORCE
	$(content_stamp)

$(TOP)/stamps/place.sha256: $(TOP)/stamps/floorplan.sha256 $(TOP_PLACE_SCRIPTS) FORCE
	$(content_stamp)

$(TOP)/stamps/cts.sha256: $(TOP)/stamps/place.sha256 $(TOP_CTS_SCRIPTS) FORCE
	$(content_stamp)

$(TOP)/stamps/grt.sha256: $(TOP)/stamps/cts.sha256 $(TOP_GRT_SCRIPTS) FORCE
	$(content_stamp)

$(TOP)/stamps/route.sha256: $(TOP)/stamps/grt.sha256 $(TOP_ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(TOP)/stamps/fill.sha256: $(TOP)/stamps/route.sha256 $(FILL_SCRIPTS) $(TOP_BASE_FILL) FORCE
	$(content_stamp)

$(TOP)/stamps/final.sha256: $(TOP)/stamps/fill.sha256 $(FINAL_FILL_SCRIPTS) $(PARTITION)/final/cru_partition.gds FORCE
	$(content_stamp)

# SYNTHESIS
synth-top: $(TOP)/synth/cru.v
$(TOP)/synth/cru.v: $(TOP)/stamps/synth.sha256
	mkdir -p $(TOP)/synth/stages $(TOP)/synth/reports
	rm -rf $(TOP)/synth/stages/*
	env SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/cru_partition_slow.lib" \
	  SYNTH_TECH_LEF="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
	  SYNTH_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PARTITION_VIEWS)/cru_partition.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(TOP)/synth/stages \
	  SYNTH_REPORTS=$(TOP)/synth/reports SYNTH_NETLIST=$@ \
	  $(SYNTH_TOOL) tools/top_synth.tcl > $(TOP)/synth/synth.log 2>&1 || (tail -40 $(TOP)/synth/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042|FLOW-046" $(TOP)/synth/synth.log | tee $(TOP)/synth/reports/summary.txt

# LAYOUT
floorplan-top: $(TOP)/floorplan.def
$(TOP)/floorplan.def: $(TOP)/stamps/floorplan.sha256 $(TOP)/synth/cru.v
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP)/reports $(TOP)/objects
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan
	$(call TOP_DEF,2_floorplan,$@)

place-top: $(TOP)/place.def
$(TOP)/place.def: $(TOP)/stamps/place.sha256 $(TOP)/floorplan.def
	$(TOP_FLOW) do-place
	$(call TOP_DEF,3_place,$@)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/report_placed_timing.tcl) \
	  RUN_LOG_NAME_STEM=3_place_timing > $(TOP)/place_timing.rpt 2>&1 || (tail -20 $(TOP)/place_timing.rpt; exit 1)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/report_clocks.tcl) \
	  RUN_LOG_NAME_STEM=3_place_clocks >> $(TOP)/place_timing.rpt 2>&1 || (tail -20 $(TOP)/place_timing.rpt; exit 1)
	grep -E "^timing: (wns|tns|hold|clk)" $(TOP)/place_timing.rpt
	$(call TOP_PICTURE,$@,$(TOP)/place.png)

cts-top: $(TOP)/cts.def
$(TOP)/cts.def: $(TOP)/stamps/cts.sha256 $(TOP)/place.def
	$(TOP_FLOW) do-cts
	$(call TOP_DEF,4_cts,$@)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/report_clocks.tcl) REPORT_STAGE=4_cts \
	  RUN_LOG_NAME_STEM=4_cts_clocks > $(TOP)/cts_timing.rpt 2>&1 || (tail -20 $(TOP)/cts_timing.rpt; exit 1)
	grep -E "^(timing|clock):" $(TOP)/cts_timing.rpt

grt-top: $(TOP)/grt.def
$(TOP)/grt.def: $(TOP)/stamps/grt.sha256 $(TOP)/cts.def
	$(TOP_FLOW) do-grt
	$(call TOP_DEF,5_1_grt,$@)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/report_placed_timing.tcl) REPORT_STAGE=5_1_grt \
	  RUN_LOG_NAME_STEM=5_1_grt_timing > $(TOP)/grt_timing.rpt 2>&1 || (tail -20 $(TOP)/grt_timing.rpt; exit 1)
	grep -E "^(timing|clock):" $(TOP)/grt_timing.rpt | grep -v "timing: path"

route-top: $(TOP)/route.def
$(TOP)/route.def: $(TOP)/stamps/route.sha256 $(TOP)/grt.def
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TOP_DEF,5_route,$@)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/report_placed_timing.tcl) REPORT_STAGE=5_route \
	  RUN_LOG_NAME_STEM=5_route_timing > $(TOP)/route_timing.rpt 2>&1 || (tail -20 $(TOP)/route_timing.rpt; exit 1)
	grep -E "^(timing|clock):" $(TOP)/route_timing.rpt | grep -v "timing: path"

# FILL
# The top fills its strips, channels and margins, never a partition, which
# brings its own fill.
fill-top: $(TOP)/fill/metal_fill.txt
$(TOP)/fill/metal_fill.txt: $(TOP)/stamps/fill.sha256 $(TOP)/route.def
	$(call run_fill,$(TOP)/fill,$(TOP)/route.def,flow/top/config.mk,$(TOP_BASE_FILL),\
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PARTITION_VIEWS)/cru_partition.lef \
	  --cell-gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds --block-cells cru_partition $(DUMMY_ARGS))

# The final DEF is the one that the GDS is streamed from. The partitions'
# layout, which holds the memories', is merged into it.
final-top: $(TOP)/final/cru.gds
$(TOP)/final/cru.gds: $(TOP)/stamps/final.sha256 $(TOP)/fill/metal_fill.txt
	$(TOP_FLOW) do-finish do-gds
	mkdir -p $(TOP)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/cru.def
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/cru.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final/cru.spef
	tclsh scripts/check_spares.tcl $(TOP_REPORTS)/spares.rpt $(TOP)/final/cru.def $(TOP)/final/cru.v \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON_EXE) flow/common/merge_fill.py $(TOP_RESULTS)/6_final.gds $(or $(TOP_BASE_FILL),$(TOP)/fill/base_fill.gds) \
	  $(TOP)/fill/dummy_metal.gds $@

# CHECKS
# Padding, clock layers, reserved tracks and utilization on the final layout,
# by the partition's own script.
check-layout-top: $(TOP)/final/cru.gds
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/check_layout.tcl) CHECK_DEF=$(abspath $(TOP)/final/cru.def) \
	  RUN_LOG_NAME_STEM=6_check_layout > $(TOP)/check_layout.rpt.log 2>&1 || (tail -20 $(TOP)/check_layout.rpt.log; exit 1)
	grep "^layout:" $(TOP)/check_layout.rpt.log > $(TOP)/check_layout.rpt; true
	grep -v "^layout: -" $(TOP)/check_layout.rpt
	tclsh scripts/layout_verdict.tcl $(TOP)/check_layout.rpt

# PICTURE
# The layout tool draws no pictures, so OpenROAD draws one from the DEF.
TOP_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  PICTURE_DEF=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) \
  openroad -exit -no_init -no_splash flow/top/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

picture-top: doc/images/cru.png
doc/images/cru.png: $(TOP)/final/cru.gds flow/top/picture.tcl
	mkdir -p doc/images
	$(call TOP_PICTURE,$(TOP)/final/cru.def,$@)

clean-top:
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP)/synth $(TOP)/stamps $(TOP)/final $(TOP)/*.def
