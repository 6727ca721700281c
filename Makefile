PROJECT := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

TECH_LEF_FILE := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)

include tools/flow.mk

.PHONY: all synth-partition floorplan-partition place-partition cts-partition grt-partition \
  check-partition ci-partition ci clean-partition FORCE
all: place-partition

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates:
# each stamp holds the sha256 of the inputs and is rewritten only when that
# list differs.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new || (rm -f $@.new; exit 1)
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# PARTITION
PARTITION := build/partition
PARTITION_SOURCES ?= rtl/cru_pkg.sv $(filter-out rtl/cru_pkg.sv rtl/cru.sv,$(wildcard rtl/*.sv))
PARTITION_SDC := constraints/cru_partition.sdc
PARTITION_CONFIG := $(PROJECT)/flow/partition/config.mk
PARTITION_RESULTS := $(PARTITION)/results/ihp-sg13g2/cru_partition/base
PARTITION_LOGS := $(PARTITION)/logs/ihp-sg13g2/cru_partition/base
PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) PROJECT_DIR=$(PROJECT) WORK_HOME=$(PROJECT)/$(PARTITION) FLOW_VARIANT=base \
  $(FLOW_TOOL_ARGS)
PARTITION_DEF = ODB_FILE=$(PARTITION_RESULTS)/$(1).odb DEF_FILE=$(PROJECT)/$(2) \
  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(PARTITION)/$(basename $(notdir $(2))).def.log

FLOORPLAN_SCRIPTS := flow/partition/floorplan.tcl flow/partition/pins.tcl flow/partition/macros.tcl \
  flow/partition/rows.tcl flow/partition/pdn.tcl flow/partition/post_pdn.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/reserved_tracks.tcl flow/common/check_reserved_tracks.tcl \
  flow/common/route_layers.tcl
PLACE_SCRIPTS := flow/common/padding.tcl flow/partition/scan_stitch.tcl flow/common/scan_stitch.tcl \
  scripts/report_placed_timing.tcl
CTS_SCRIPTS := flow/partition/post_cts.tcl
GRT_SCRIPTS := flow/common/clock_layers.tcl

$(PARTITION)/stamps/synth.sha256: $(PARTITION_SOURCES) $(PARTITION_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(content_stamp)

$(PARTITION)/stamps/floorplan.sha256: $(PARTITION)/stamps/synth.sha256 $(PARTITION_SDC) \
    flow/partition/config.mk $(FLOORPLAN_SCRIPTS) FORCE
	$(content_stamp)

$(PARTITION)/stamps/place.sha256: $(PARTITION)/stamps/floorplan.sha256 $(PLACE_SCRIPTS) FORCE
	$(content_stamp)

$(PARTITION)/stamps/cts.sha256: $(PARTITION)/stamps/place.sha256 $(CTS_SCRIPTS) FORCE
	$(content_stamp)

$(PARTITION)/stamps/grt.sha256: $(PARTITION)/stamps/cts.sha256 $(GRT_SCRIPTS) FORCE
	$(content_stamp)

synth-partition: $(PARTITION)/synth/cru_partition.v
$(PARTITION)/synth/cru_partition.v: $(PARTITION)/stamps/synth.sha256
	$(call run_synthesis,$(PARTITION)/synth,cru_partition,$(PARTITION_SOURCES),$(PARTITION_SDC))

floorplan-partition: $(PARTITION)/floorplan.def
$(PARTITION)/floorplan.def: $(PARTITION)/stamps/floorplan.sha256 $(PARTITION)/synth/cru_partition.v
	rm -rf $(PARTITION_RESULTS) $(PARTITION_LOGS) $(PARTITION)/reports $(PARTITION)/objects
	$(PARTITION_FLOW) do-yosys do-1_synth do-floorplan
	$(call PARTITION_DEF,2_floorplan,$@)

place-partition: $(PARTITION)/place.def
$(PARTITION)/place.def: $(PARTITION)/stamps/place.sha256 $(PARTITION)/floorplan.def
	$(PARTITION_FLOW) do-place
	$(call PARTITION_DEF,3_place,$@)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/scripts/report_placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing > $(PARTITION)/place_timing.rpt 2>&1 || (tail -20 $(PARTITION)/place_timing.rpt; exit 1)
	grep -E "^timing:" $(PARTITION)/place_timing.rpt

cts-partition: $(PARTITION)/cts.def
$(PARTITION)/cts.def: $(PARTITION)/stamps/cts.sha256 $(PARTITION)/place.def
	$(PARTITION_FLOW) do-cts
	$(call PARTITION_DEF,4_cts,$@)

grt-partition: $(PARTITION)/grt.def
$(PARTITION)/grt.def: $(PARTITION)/stamps/grt.sha256 $(PARTITION)/cts.def
	$(PARTITION_FLOW) do-grt
	$(call PARTITION_DEF,5_1_grt,$@)

# CHECKS
check-partition: $(PARTITION)/place.def
	$(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/scripts/check_placement.tcl \
	  RUN_LOG_NAME_STEM=3_place_check > $(PARTITION)/check_placement.log 2>&1 || true
	grep -E "^check" $(PARTITION)/check_placement.log
	@grep -q "^check: PASS" $(PARTITION)/check_placement.log

ci-partition: place-partition check-partition

ci: ci-partition

clean-partition:
	rm -rf $(PARTITION)

-include flow/top.mk
