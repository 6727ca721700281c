# LAYOUT COMPLIANCE
# Padding, clock layers, reserved tracks, utilization and channels, measured
# on each level's final layout with the rule values of the kit's LEF. The
# report of each level is written under build/compliance/NAME.
.PHONY: compliance-partition compliance-top test-compliance-report

COMPLIANCE := build/compliance
COMPLIANCE_PARTITION_DIR := $(COMPLIANCE)/cru_partition
COMPLIANCE_TOP_DIR := $(COMPLIANCE)/cru
COMPLIANCE_PARTITION_REPORT := $(COMPLIANCE_PARTITION_DIR)/compliance.rpt
COMPLIANCE_TOP_REPORT := $(COMPLIANCE_TOP_DIR)/compliance.rpt
COMPLIANCE_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
COMPLIANCE_MEMORY_LEFS := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)

# The halo and the reserved track phase are read from the level's flow
# configuration, so that the report measures the layout as it was built.
compliance_setting = $(strip $(shell sed -n 's/^export $(2) *= *//p' $(1)))
COMPLIANCE_PARTITION_SETTINGS = ADDITIONAL_LEFS="$(COMPLIANCE_MEMORY_LEFS)" \
  MACRO_HALO=$(call compliance_setting,$(PARTITION_CONFIG),MACRO_HALO) \
  RESERVED_TRACK_PHASE=$(call compliance_setting,$(PARTITION_CONFIG),RESERVED_TRACK_PHASE) \
  UTILIZATION_TARGET=$(PARTITION_UTILIZATION)

# The top reads the partition's abstract, and its final layout for the
# memories' places. A plain channel between partitions is 30 um at most.
COMPLIANCE_CHANNEL_LIMIT := 30
COMPLIANCE_TOP_SETTINGS = ADDITIONAL_LEFS="$(PARTITION_VIEWS)/cru_partition.lef $(COMPLIANCE_MEMORY_LEFS)" \
  RESERVED_TRACK_PHASE=$(call compliance_setting,$(TOP_CONFIG),RESERVED_TRACK_PHASE) \
  PARTITION_DEF=$(PARTITION)/final/cru_partition.def CHANNEL_LIMIT=$(COMPLIANCE_CHANNEL_LIMIT)

# The first argument is the report's folder, the second the layout and the
# third the level's settings.
compliance_run = mkdir -p $(1) && env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(COMPLIANCE_CELL_LEF) \
  COMPLIANCE_DEF=$(2) COMPLIANCE_REPORT=$(1)/compliance.rpt $(3) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/compliance.tcl > $(1)/compliance.log 2>&1

# The rule lines of the log, or its end where the script stopped. A run
# passes only with exit 0 and a report that ends in a pass.
compliance_result = status=$$?; grep "^compliance:" $(1)/compliance.log || tail -20 $(1)/compliance.log; \
  test $$status -eq 0 && test "$$(tail -1 $(1)/compliance.rpt)" = "compliance: PASS"

# The layouts have no rule of their own here, so that no layout step runs.
compliance-partition: $(PARTITION)/final/cru_partition.def
	$(call compliance_run,$(COMPLIANCE_PARTITION_DIR),$<,$(COMPLIANCE_PARTITION_SETTINGS)); \
	$(call compliance_result,$(COMPLIANCE_PARTITION_DIR))

compliance-top: $(TOP)/final/cru.def $(PARTITION)/final/cru_partition.def
	$(call compliance_run,$(COMPLIANCE_TOP_DIR),$<,$(COMPLIANCE_TOP_SETTINGS)); \
	$(call compliance_result,$(COMPLIANCE_TOP_DIR))

# FAULTS
# The partition's final layout passes, and each fault of the layout checks'
# cases must fail the rule of its name with a figure that differs from the
# real layout's. A layout that cannot be read, one without Metal4 tracks and
# one without a clock port must stop the script with no report.
COMPLIANCE_FAULTS := build/compliance_faults
COMPLIANCE_FAULT_CASES := utilization padding clock-layers clock-spacing reserved-tracks
test-compliance-report: $(PARTITION)/final/cru_partition.def
	rm -rf $(COMPLIANCE_FAULTS)
	mkdir -p $(COMPLIANCE_FAULTS)
	$(call compliance_run,$(COMPLIANCE_FAULTS)/real,$<,$(COMPLIANCE_PARTITION_SETTINGS)); \
	{ $(call compliance_result,$(COMPLIANCE_FAULTS)/real); } > /dev/null || { echo "real layout: fails"; exit 1; }
	for fault in $(COMPLIANCE_FAULT_CASES); do \
	  env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(COMPLIANCE_CELL_LEF) $(COMPLIANCE_PARTITION_SETTINGS) PROJECT_DIR=$(PROJECT) \
	    FAULT=$$fault FAULT_DEF=$(PROJECT)/$(COMPLIANCE_FAULTS)/$$fault.def \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/layout_faults.tcl \
	    > $(COMPLIANCE_FAULTS)/$$fault.log 2>&1 || { tail -20 $(COMPLIANCE_FAULTS)/$$fault.log; exit 1; }; \
	  $(call compliance_run,$(COMPLIANCE_FAULTS)/$$fault,$(COMPLIANCE_FAULTS)/$$fault.def,$(COMPLIANCE_PARTITION_SETTINGS)) \
	    && { echo "$$fault: not found"; exit 1; }; \
	  row=$$(grep -E "^  $$fault +.* FAIL$$" $(COMPLIANCE_FAULTS)/$$fault/compliance.rpt) \
	    || { echo "$$fault: not found"; exit 1; }; \
	  grep -qxF -- "$$row" $(COMPLIANCE_FAULTS)/real/compliance.rpt && { echo "$$fault: no change from the real layout"; exit 1; }; \
	  echo "$$row" | tr -s " "; \
	done
	grep -v "^TRACKS .* LAYER Metal4 ;" $< > $(COMPLIANCE_FAULTS)/no_tracks.def
	sed "s/clk_core/clk_main/g" $< > $(COMPLIANCE_FAULTS)/no_clock.def
	for broken in missing no_tracks no_clock; do \
	  $(call compliance_run,$(COMPLIANCE_FAULTS)/$$broken,$(COMPLIANCE_FAULTS)/$$broken.def,$(COMPLIANCE_PARTITION_SETTINGS)) \
	    && { echo "$$broken: no failure"; exit 1; }; \
	  test ! -e $(COMPLIANCE_FAULTS)/$$broken/compliance.rpt || { echo "$$broken: a report was written"; exit 1; }; \
	  grep -m 1 "^Error:" $(COMPLIANCE_FAULTS)/$$broken/compliance.log || { echo "$$broken: no error"; exit 1; }; \
	done
	rm -f $(COMPLIANCE_FAULTS)/*.def
