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
  route-partition fill-partition final-partition views-partition picture-partition picture-metal4 check-partition \
  check-layout-partition test-layout-checks \
  ci-partition ci clean-partition FORCE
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
# The partition's sources are the ones that its design file lists, so that a
# change of the top's own RTL does not rebuild it.
PARTITION_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cru_partition.json'))['files']))")
PARTITION_SDC := constraints/cru_partition.sdc
PARTITION_CONFIG := $(PROJECT)/flow/partition/config.mk
PARTITION_RESULTS := $(PARTITION)/results/ihp-sg13g2/cru_partition/base
PARTITION_LOGS := $(PARTITION)/logs/ihp-sg13g2/cru_partition/base
PARTITION_REPORTS := $(PARTITION)/reports/ihp-sg13g2/cru_partition/base
PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_CONFIG) PROJECT_DIR=$(PROJECT) WORK_HOME=$(PROJECT)/$(PARTITION) FLOW_VARIANT=base \
  $(FLOW_TOOL_ARGS) $(PARTITION_TOOL_ARGS)
PARTITION_DEF = ODB_FILE=$(PARTITION_RESULTS)/$(1).odb DEF_FILE=$(PROJECT)/$(2) \
  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(PARTITION)/$(basename $(notdir $(2))).def.log

PARTITION_REPORT = $(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/scripts/report_placed_timing.tcl REPORT_STAGE=$(1) \
  RUN_LOG_NAME_STEM=$(1)_timing > $(PARTITION)/$(1)_timing.rpt 2>&1 || (tail -20 $(PARTITION)/$(1)_timing.rpt; exit 1); \
  grep -E "^(timing|clock):" $(PARTITION)/$(1)_timing.rpt | grep -v "timing: path"

FLOORPLAN_SCRIPTS := flow/partition/floorplan.tcl flow/partition/pins.tcl flow/partition/macros.tcl \
  flow/partition/rows.tcl flow/partition/pdn.tcl flow/partition/post_pdn.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/reserved_tracks.tcl flow/common/check_reserved_tracks.tcl \
  flow/common/route_layers.tcl
PLACE_SCRIPTS := flow/common/padding.tcl flow/partition/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/spare_scan_hold.tcl \
  flow/common/spares.tcl flow/common/share_ties.tcl flow/common/keep_spare_flops.tcl scripts/report_placed_timing.tcl
CTS_SCRIPTS := flow/partition/pre_cts.tcl flow/partition/post_cts.tcl flow/partition/sram_clock.tcl \
  flow/common/free_spare_flops.tcl flow/common/keep_spare_flops.tcl
GRT_SCRIPTS := flow/partition/pre_grt.tcl flow/partition/post_grt.tcl flow/partition/size_recovery.tcl flow/common/padding.tcl flow/common/clock_layers.tcl tools/clock_trunks.tcl
VIEW_SCRIPTS := flow/partition/views.tcl constraints/cru_partition.sdc

# FILL
# Drawn from the routed DEF with the cells' layouts. The metal fill goes into
# the database before the final extraction; the Activ and GatPoly fill goes
# into the GDS alone. A level's BASE_FILL may name the base-layer fill of an
# earlier release, which a metal-only change must keep as it was taped out.
include flow/common/topmetal2_straps.mk
include flow/common/dummy_metal.mk
PYTHON_EXE ?= python3
FILL_SCRIPTS := flow/common/fill.py flow/common/topmetal2_straps.mk flow/common/dummy_metal.mk
FINAL_FILL_SCRIPTS := flow/common/metal_fill.tcl flow/common/merge_fill.py
PARTITION_BASE_FILL ?=

define run_fill
mkdir -p $(1)
$(PYTHON_EXE) flow/common/fill.py --def $(2) --tech-lef $(TECH_LEF_FILE) --map $(PLATFORM_DIR)/sg13g2.map \
  --reserved-phase $$(awk '/RESERVED_TRACK_PHASE/ { print $$NF }' $(3)) --trunk-rule clock_double \
  --out $(1) $(if $(4),--no-base-fill) $(5) > $(1)/fill.log 2>&1 || (tail -20 $(1)/fill.log; exit 1)
grep -v "^Warning" $(1)/fill.log
endef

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

$(PARTITION)/stamps/route.sha256: $(PARTITION)/stamps/grt.sha256 flow/partition/clock_repair.tcl FORCE
	$(content_stamp)

$(PARTITION)/stamps/fill.sha256: $(PARTITION)/stamps/route.sha256 $(FILL_SCRIPTS) $(PARTITION_BASE_FILL) FORCE
	$(content_stamp)

$(PARTITION)/stamps/final.sha256: $(PARTITION)/stamps/fill.sha256 $(FINAL_FILL_SCRIPTS) FORCE
	$(content_stamp)

$(PARTITION)/stamps/views.sha256: $(PARTITION)/stamps/final.sha256 $(VIEW_SCRIPTS) FORCE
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
	$(call PARTITION_REPORT,4_cts)

grt-partition: $(PARTITION)/grt.def
$(PARTITION)/grt.def: $(PARTITION)/stamps/grt.sha256 $(PARTITION)/cts.def
	$(PARTITION_FLOW) do-grt
	$(call PARTITION_DEF,5_1_grt,$@)
	$(call PARTITION_REPORT,5_1_grt)

route-partition: $(PARTITION)/route.def
$(PARTITION)/route.def: $(PARTITION)/stamps/route.sha256 $(PARTITION)/grt.def
	$(PARTITION_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call PARTITION_DEF,5_route,$@)
	$(call PARTITION_REPORT,5_route)

# The memories' layouts reach Metal4, so the thin metals are not filled over
# them.
fill-partition: $(PARTITION)/fill/metal_fill.txt
$(PARTITION)/fill/metal_fill.txt: $(PARTITION)/stamps/fill.sha256 $(PARTITION)/route.def
	$(call run_fill,$(PARTITION)/fill,$(PARTITION)/route.def,flow/partition/config.mk,$(PARTITION_BASE_FILL),\
	  --lef $(SYNTH_LEFS) --cell-gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds) \
	  --macro-cells $(MEMORIES) --macro-layers Metal1 Metal2 Metal3 Metal4 \
	  $(DUMMY_ARGS) --dummy-halo $$(awk '/^export MACRO_HALO/ { print $$NF }' flow/partition/config.mk) \
	  --strap-width $(TOPMETAL2_STRAP_WIDTH) --strap-pitch $(TOPMETAL2_STRAP_PITCH) --strap-phase $(TOPMETAL2_STRAP_PHASE))

# The final DEF is the one that the GDS is streamed from, with the memories'
# layouts merged. The kit's pin purpose is datatype 2 with labels on 25, which
# the stream already uses, so the GDS is taken as it is, with the base-layer
# fill added.
final-partition: $(PARTITION)/final/cru_partition.gds
$(PARTITION)/final/cru_partition.gds: $(PARTITION)/stamps/final.sha256 $(PARTITION)/fill/metal_fill.txt
	$(PARTITION_FLOW) do-finish do-gds
	mkdir -p $(PARTITION)/final
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION)/final/cru_partition.def
	cp $(PARTITION_RESULTS)/6_final.v $(PARTITION)/final/cru_partition.v
	tclsh scripts/check_spares.tcl $(PARTITION_REPORTS)/spares.rpt $(PARTITION)/final/cru_partition.def \
	  $(PARTITION)/final/cru_partition.v $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	$(PYTHON_EXE) flow/common/merge_fill.py $(PARTITION_RESULTS)/6_final.gds \
	  $(or $(PARTITION_BASE_FILL),$(PARTITION)/fill/base_fill.gds) $(PARTITION)/fill/dummy_metal.gds $@

# Timing views for the top, one corner a session, and the abstract.
views-partition: $(PARTITION)/views/cru_partition.lef
$(PARTITION)/views/cru_partition.lef: $(PARTITION)/stamps/views.sha256 $(PARTITION)/final/cru_partition.gds
	mkdir -p $(PARTITION)/views
	grep -v "set_driving_cell" $(PARTITION_SDC) > $(PARTITION)/views/cru_partition_views.sdc
	for corner in slow typ fast; do \
	  $(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/partition/views.tcl CORNERS=$$corner \
	    VIEW_SDC=$(PROJECT)/$(PARTITION)/views/cru_partition_views.sdc VIEW_DIR=$(PROJECT)/$(PARTITION)/views \
	    RUN_LOG_NAME_STEM=6_views_$$corner > $(PARTITION)/views/$$corner.log 2>&1 || (tail -20 $(PARTITION)/views/$$corner.log; exit 1); \
	done
	ls -l $(PARTITION)/views

# The layout tool draws no pictures, so OpenROAD draws one from the DEF.
picture-partition: doc/images/cru_partition.png
doc/images/cru_partition.png: $(PARTITION)/final/cru_partition.gds flow/partition/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$(PARTITION)/final/cru_partition.def PICTURE_FILE=$@ PICTURE_RESOLUTION=3.0 \
	  PICTURE_LEFS="$(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/partition/picture.tcl > $(PARTITION)/picture.log 2>&1 \
	  || (tail -20 $(PARTITION)/picture.log; exit 1)

# The final GDS's Metal4 with the dummy metal drawn over it, whole and in a
# window of the top strip.
picture-metal4: doc/images/cru_partition_metal4.png
doc/images/cru_partition_metal4.png: $(PARTITION)/final/cru_partition.gds scripts/metal4_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/metal4_picture.py --gds $< --dummy $(PARTITION)/fill/metal4_dummy.txt --out $@ --width 900
	$(PYTHON_EXE) scripts/metal4_picture.py --gds $< --dummy $(PARTITION)/fill/metal4_dummy.txt \
	  --out doc/images/cru_partition_metal4_detail.png --window 600 1700 660 1740 --width 1200

# CHECKS
check-partition: $(PARTITION)/place.def
	$(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/scripts/check_placement.tcl \
	  RUN_LOG_NAME_STEM=3_place_check > $(PARTITION)/check_placement.log 2>&1 || true
	grep -E "^check" $(PARTITION)/check_placement.log
	@grep -q "^check: PASS" $(PARTITION)/check_placement.log

# Padding, clock layers, reserved tracks and utilization on the final layout.
# LAYOUT_DEF names another layout to check.
LAYOUT_DEF ?= $(PROJECT)/$(PARTITION)/final/cru_partition.def
LAYOUT_REPORT ?= $(PARTITION)/check_layout.rpt
PARTITION_UTILIZATION := 48.0
PARTITION_UTILIZATION_LOWEST := 46.0
check-layout-partition: $(PARTITION)/final/cru_partition.gds
	$(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/scripts/check_layout.tcl CHECK_DEF=$(LAYOUT_DEF) \
	  UTILIZATION_TARGET=$(PARTITION_UTILIZATION) UTILIZATION_LOWEST=$(PARTITION_UTILIZATION_LOWEST) \
	  RUN_LOG_NAME_STEM=6_check_layout > $(LAYOUT_REPORT).log 2>&1 || (tail -20 $(LAYOUT_REPORT).log; exit 1)
	grep "^layout:" $(LAYOUT_REPORT).log > $(LAYOUT_REPORT); true
	grep -v "^layout: -" $(LAYOUT_REPORT)
	tclsh scripts/layout_verdict.tcl $(LAYOUT_REPORT)

# Each check must fail on a layout with its own fault, with a figure that
# differs from the real layout's, and the verdict must fail on a report with
# a section missing or a line it cannot read. A fault's name starts with the
# section that must fail.
LAYOUT_FAULTS := utilization-high utilization-low padding clock-layers clock-spacing reserved-tracks
test-layout-checks: $(PARTITION)/final/cru_partition.gds
	mkdir -p $(PARTITION)/faults
	for fault in $(LAYOUT_FAULTS); do \
	  $(PARTITION_FLOW) run RUN_SCRIPT=$(PROJECT)/tests/cases/layout_faults.tcl FAULT=$$fault \
	    FAULT_DEF=$(PROJECT)/$(PARTITION)/faults/$$fault.def RUN_LOG_NAME_STEM=fault_$$fault \
	    DUMMY_FILE=$(PROJECT)/$(PARTITION)/fill/metal4_dummy.txt FAULT_DUMMY=$(PROJECT)/$(PARTITION)/faults/$$fault.dummy.txt \
	    > $(PARTITION)/faults/$$fault.log 2>&1 || (tail -20 $(PARTITION)/faults/$$fault.log; exit 1); \
	  $(MAKE) --no-print-directory check-layout-partition LAYOUT_DEF=$(PROJECT)/$(PARTITION)/faults/$$fault.def \
	    LAYOUT_REPORT=$(PARTITION)/faults/$$fault.rpt > /dev/null 2>&1 && { echo "$$fault: not found"; exit 1; }; \
	  line=$$(grep "^layout: FAIL $${fault%-high}:\|^layout: FAIL $${fault%-low}:" $(PARTITION)/faults/$$fault.rpt) \
	    || { echo "$$fault: not found"; exit 1; }; \
	  grep -qxF "$$line" $(LAYOUT_REPORT) && { echo "$$fault: no change from the real layout"; exit 1; }; \
	  echo "$$line"; \
	done
	grep -v "^layout: ok   padding:" $(LAYOUT_REPORT) > $(PARTITION)/faults/missing.rpt
	! tclsh scripts/layout_verdict.tcl $(PARTITION)/faults/missing.rpt
	sed '2i layout: padding looks fine' $(LAYOUT_REPORT) > $(PARTITION)/faults/unparsed.rpt
	! tclsh scripts/layout_verdict.tcl $(PARTITION)/faults/unparsed.rpt

ci-partition: place-partition check-partition

ci: ci-partition

clean-partition:
	rm -rf $(PARTITION)

-include flow/top.mk

include flow/checks.mk
include flow/signoff.mk
include flow/compliance.mk
include flow/handoff.mk
include flow/grounded.mk
include flow/edge_coupling.mk
include flow/breakdown.mk
include flow/antenna.mk
