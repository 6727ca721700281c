# LAYOUT COMPLIANCE
# Padding, clock layers, reserved tracks, utilization, channels, the fill's
# distance to the reserved tracks and the clock trunks, and the dummy metal's
# distances and datatype, measured on each level's final layout with the rule
# values of the kit's LEF and, for fill and dummy metal, of its DRC deck. The
# reports of each level are written under build/compliance/NAME.
.PHONY: compliance-partition compliance-top test-compliance-report

COMPLIANCE := build/compliance
COMPLIANCE_PARTITION_DIR := $(COMPLIANCE)/cru_partition
COMPLIANCE_TOP_DIR := $(COMPLIANCE)/cru
COMPLIANCE_PARTITION_REPORT := $(COMPLIANCE_PARTITION_DIR)/compliance.rpt
COMPLIANCE_TOP_REPORT := $(COMPLIANCE_TOP_DIR)/compliance.rpt
COMPLIANCE_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
COMPLIANCE_MEMORY_LEFS := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
COMPLIANCE_FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
COMPLIANCE_PARTITION_DUMMY = $(PARTITION)/fill/metal4_dummy.txt
COMPLIANCE_TOP_DUMMY = $(TOP)/fill/metal4_dummy.txt

# The halo and the reserved track phase are read from the level's flow
# configuration, so that the report measures the layout as it was built.
compliance_setting = $(strip $(shell sed -n 's/^export $(2) *= *//p' $(1)))
COMPLIANCE_PARTITION_HALO = $(call compliance_setting,$(PARTITION_CONFIG),MACRO_HALO)
COMPLIANCE_PARTITION_SETTINGS = ADDITIONAL_LEFS="$(COMPLIANCE_MEMORY_LEFS)" \
  MACRO_HALO=$(COMPLIANCE_PARTITION_HALO) MEMORY_HALO=$(COMPLIANCE_PARTITION_HALO) \
  DUMMY_FILE=$(COMPLIANCE_PARTITION_DUMMY) \
  RESERVED_TRACK_PHASE=$(call compliance_setting,$(PARTITION_CONFIG),RESERVED_TRACK_PHASE) \
  UTILIZATION_TARGET=$(PARTITION_UTILIZATION)

# The top reads the partition's abstract, and its final layout for the
# memories' places and its clock trunks. A plain channel between partitions is 30 um at most.
COMPLIANCE_CHANNEL_LIMIT := 30
COMPLIANCE_TOP_SETTINGS = ADDITIONAL_LEFS="$(PARTITION_VIEWS)/cru_partition.lef $(COMPLIANCE_MEMORY_LEFS)" \
  RESERVED_TRACK_PHASE=$(call compliance_setting,$(TOP_CONFIG),RESERVED_TRACK_PHASE) \
  PARTITION_DEF=$(PARTITION)/final/cru_partition.def CHANNEL_LIMIT=$(COMPLIANCE_CHANNEL_LIMIT) \
  MEMORY_HALO=$(COMPLIANCE_PARTITION_HALO) DUMMY_FILE=$(COMPLIANCE_TOP_DUMMY) \
  PARTITION_DUMMY_FILE=$(COMPLIANCE_PARTITION_DUMMY)

# The first argument is the report's folder, the second the layout and the
# third the level's settings.
compliance_run = mkdir -p $(1) && env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(COMPLIANCE_CELL_LEF) \
  FILL_RULES=$(COMPLIANCE_FILL_RULES) COMPLIANCE_DEF=$(2) COMPLIANCE_REPORT=$(1)/compliance.rpt $(3) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/compliance.tcl > $(1)/compliance.log 2>&1

# The rule lines of the log, or its end where the script stopped. A run
# passes only with exit 0 and a report that ends in a pass.
compliance_result = status=$$?; grep "^compliance:" $(1)/compliance.log || tail -20 $(1)/compliance.log; \
  test $$status -eq 0 && test "$$(tail -1 $(1)/compliance.rpt)" = "compliance: PASS"

# The dummy metal of each level is listed by the fill stage and drawn into
# its final GDS, and the GDS must hold every listed rectangle on the Metal4
# drawing datatype in the cell of its level. The first argument is the
# report's folder, the second the GDS, the third the level's cell, the fourth
# its list and the fifth the partition's cell and list at the top.
COMPLIANCE_MAP := $(PLATFORM_DIR)/sg13g2.map
COMPLIANCE_PARTITION_BLOCK = --block cru_partition --block-list $(COMPLIANCE_PARTITION_DUMMY)
compliance_gds = $(PYTHON_EXE) scripts/check_dummy_metal.py --gds $(2) --top $(3) --list $(4) $(5) \
  --streamed $(if $(filter cru,$(3)),$(TOP_RESULTS),$(PARTITION_RESULTS))/6_final.gds \
  --map $(COMPLIANCE_MAP) --report $(1)/dummy_metal.rpt > $(1)/dummy_metal.log 2>&1; \
  status=$$?; cat $(1)/dummy_metal.log; test $$status -eq 0 && test "$$(tail -1 $(1)/dummy_metal.rpt)" = "compliance: PASS"

# The layouts, the dummy lists and the final GDS have no rule of their own
# here, so that no layout step runs. A missing one fails the check.
compliance-partition: $(PARTITION)/final/cru_partition.def
	$(call compliance_run,$(COMPLIANCE_PARTITION_DIR),$<,$(COMPLIANCE_PARTITION_SETTINGS)); \
	$(call compliance_result,$(COMPLIANCE_PARTITION_DIR)); layout=$$?; \
	$(call compliance_gds,$(COMPLIANCE_PARTITION_DIR),$(PARTITION)/final/cru_partition.gds,cru_partition,\
	  $(COMPLIANCE_PARTITION_DUMMY)) && test $$layout -eq 0

compliance-top: $(TOP)/final/cru.def $(PARTITION)/final/cru_partition.def
	$(call compliance_run,$(COMPLIANCE_TOP_DIR),$<,$(COMPLIANCE_TOP_SETTINGS)); \
	$(call compliance_result,$(COMPLIANCE_TOP_DIR)); layout=$$?; \
	$(call compliance_gds,$(COMPLIANCE_TOP_DIR),$(TOP)/final/cru.gds,cru,$(COMPLIANCE_TOP_DUMMY),\
	  $(COMPLIANCE_PARTITION_BLOCK)) && test $$layout -eq 0

# FAULTS
# The partition's final layout passes, and each fault of the layout checks'
# cases must fail the rule of its name with a figure that differs from the
# real layout's. The dummy metal's faults change its list, and the GDS fault
# moves the listed dummy to the fill datatype. A layout that cannot be read,
# one without Metal4 tracks, one without a clock port and one without fill
# must stop the script with no report, and so must a dummy list that is
# missing, empty or holds a line of another form, in either check. At the
# top, a dummy 0.50 um outside a partition beside its clock pin must be found
# too close to the partition's own trunk.
COMPLIANCE_FAULTS := build/compliance_faults
COMPLIANCE_FAULT_CASES := utilization padding clock-layers clock-spacing reserved-tracks reserved-fill clock-fill \
  dummy-shapes dummy-tracks dummy-trunks dummy-metal dummy-memories dummy-outline
test-compliance-report: $(PARTITION)/final/cru_partition.def $(TOP)/final/cru.def
	rm -rf $(COMPLIANCE_FAULTS)
	mkdir -p $(COMPLIANCE_FAULTS)/real
	$(call compliance_run,$(COMPLIANCE_FAULTS)/real,$<,$(COMPLIANCE_PARTITION_SETTINGS)); \
	{ $(call compliance_result,$(COMPLIANCE_FAULTS)/real); } > /dev/null || { echo "real layout: fails"; exit 1; }
	{ $(call compliance_gds,$(COMPLIANCE_FAULTS)/real,$(PARTITION)/final/cru_partition.gds,cru_partition,\
	  $(COMPLIANCE_PARTITION_DUMMY)); } > /dev/null || { echo "real GDS: fails"; exit 1; }
	for fault in $(COMPLIANCE_FAULT_CASES); do \
	  env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(COMPLIANCE_CELL_LEF) $(COMPLIANCE_PARTITION_SETTINGS) PROJECT_DIR=$(PROJECT) \
	    FAULT=$$fault FAULT_DEF=$(PROJECT)/$(COMPLIANCE_FAULTS)/$$fault.def FAULT_DUMMY=$(COMPLIANCE_FAULTS)/$$fault.txt \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/layout_faults.tcl \
	    > $(COMPLIANCE_FAULTS)/$$fault.log 2>&1 || { tail -20 $(COMPLIANCE_FAULTS)/$$fault.log; exit 1; }; \
	  $(call compliance_run,$(COMPLIANCE_FAULTS)/$$fault,$(COMPLIANCE_FAULTS)/$$fault.def,\
	    $(COMPLIANCE_PARTITION_SETTINGS) DUMMY_FILE=$(COMPLIANCE_FAULTS)/$$fault.txt) \
	    && { echo "$$fault: not found"; exit 1; }; \
	  row=$$(grep -E "^  $$fault +.* FAIL$$" $(COMPLIANCE_FAULTS)/$$fault/compliance.rpt) \
	    || { echo "$$fault: not found"; exit 1; }; \
	  grep -qxF -- "$$row" $(COMPLIANCE_FAULTS)/real/compliance.rpt && { echo "$$fault: no change from the real layout"; exit 1; }; \
	  echo "$$row" | tr -s " "; \
	done
	mkdir -p $(COMPLIANCE_FAULTS)/dummy-datatype
	$(PYTHON_EXE) tests/cases/dummy_datatype.py --gds $(PARTITION)/final/cru_partition.gds --top cru_partition \
	  --list $(COMPLIANCE_PARTITION_DUMMY) --out $(COMPLIANCE_FAULTS)/dummy-datatype.gds
	{ $(call compliance_gds,$(COMPLIANCE_FAULTS)/dummy-datatype,$(COMPLIANCE_FAULTS)/dummy-datatype.gds,cru_partition,\
	  $(COMPLIANCE_PARTITION_DUMMY)); } > /dev/null && { echo "dummy-datatype: not found"; exit 1; }; \
	row=$$(grep -E "^  dummy-datatype +.* FAIL$$" $(COMPLIANCE_FAULTS)/dummy-datatype/dummy_metal.rpt) \
	  || { echo "dummy-datatype: not found"; exit 1; }; \
	echo "$$row" | tr -s " "
	mkdir -p $(COMPLIANCE_FAULTS)/dummy-added
	$(PYTHON_EXE) tests/cases/dummy_datatype.py --gds $(PARTITION)/final/cru_partition.gds --top cru_partition \
	  --list $(COMPLIANCE_PARTITION_DUMMY) --out $(COMPLIANCE_FAULTS)/dummy-added.gds --unlisted
	{ $(call compliance_gds,$(COMPLIANCE_FAULTS)/dummy-added,$(COMPLIANCE_FAULTS)/dummy-added.gds,cru_partition,\
	  $(COMPLIANCE_PARTITION_DUMMY)); } > /dev/null && { echo "dummy-added: not found"; exit 1; }; \
	row=$$(grep -E "^  dummy-added +.* FAIL$$" $(COMPLIANCE_FAULTS)/dummy-added/dummy_metal.rpt) \
	  || { echo "dummy-added: not found"; exit 1; }; \
	echo "$$row" | tr -s " "
	grep -v "^TRACKS .* LAYER Metal4 ;" $< > $(COMPLIANCE_FAULTS)/no_tracks.def
	sed "s/clk_core/clk_main/g" $< > $(COMPLIANCE_FAULTS)/no_clock.def
	sed "/^FILLS /,/^END FILLS/d" $< > $(COMPLIANCE_FAULTS)/no_fill.def
	for broken in missing no_tracks no_clock no_fill; do \
	  $(call compliance_run,$(COMPLIANCE_FAULTS)/$$broken,$(COMPLIANCE_FAULTS)/$$broken.def,$(COMPLIANCE_PARTITION_SETTINGS)) \
	    && { echo "$$broken: no failure"; exit 1; }; \
	  test ! -e $(COMPLIANCE_FAULTS)/$$broken/compliance.rpt || { echo "$$broken: a report was written"; exit 1; }; \
	  grep -m 1 "^Error:" $(COMPLIANCE_FAULTS)/$$broken/compliance.log || { echo "$$broken: no error"; exit 1; }; \
	done
	: > $(COMPLIANCE_FAULTS)/empty_dummy.txt
	sed "1s/^Metal4 /Metal5 /" $(COMPLIANCE_PARTITION_DUMMY) > $(COMPLIANCE_FAULTS)/unparsed_dummy.txt
	for broken in missing_dummy empty_dummy unparsed_dummy; do \
	  $(call compliance_run,$(COMPLIANCE_FAULTS)/$$broken,$<,\
	    $(COMPLIANCE_PARTITION_SETTINGS) DUMMY_FILE=$(COMPLIANCE_FAULTS)/$$broken.txt) \
	    && { echo "$$broken: no failure"; exit 1; }; \
	  test ! -e $(COMPLIANCE_FAULTS)/$$broken/compliance.rpt || { echo "$$broken: a report was written"; exit 1; }; \
	  grep -m 1 "^Error:" $(COMPLIANCE_FAULTS)/$$broken/compliance.log || { echo "$$broken: no error"; exit 1; }; \
	  { $(call compliance_gds,$(COMPLIANCE_FAULTS)/$$broken,$(PARTITION)/final/cru_partition.gds,cru_partition,\
	    $(COMPLIANCE_FAULTS)/$$broken.txt); } > /dev/null && { echo "$$broken: no GDS failure"; exit 1; }; \
	  test ! -e $(COMPLIANCE_FAULTS)/$$broken/dummy_metal.rpt || { echo "$$broken: a GDS report was written"; exit 1; }; \
	  grep -m 1 "^Error:" $(COMPLIANCE_FAULTS)/$$broken/dummy_metal.log || { echo "$$broken: no GDS error"; exit 1; }; \
	done
	$(call compliance_run,$(COMPLIANCE_FAULTS)/top,$(TOP)/final/cru.def,$(COMPLIANCE_TOP_SETTINGS)); \
	{ $(call compliance_result,$(COMPLIANCE_FAULTS)/top); } > /dev/null || { echo "real top layout: fails"; exit 1; }
	env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(COMPLIANCE_CELL_LEF) $(COMPLIANCE_TOP_SETTINGS) PROJECT_DIR=$(PROJECT) \
	  COMPLIANCE_DEF=$(TOP)/final/cru.def FAULT_DUMMY=$(COMPLIANCE_FAULTS)/dummy-across.txt \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/dummy_across.tcl \
	  > $(COMPLIANCE_FAULTS)/dummy-across.log 2>&1 || { tail -20 $(COMPLIANCE_FAULTS)/dummy-across.log; exit 1; }
	$(call compliance_run,$(COMPLIANCE_FAULTS)/dummy-across,$(TOP)/final/cru.def,\
	  $(COMPLIANCE_TOP_SETTINGS) DUMMY_FILE=$(COMPLIANCE_FAULTS)/dummy-across.txt) \
	  && { echo "dummy-across: not found"; exit 1; }; \
	grep -E "^  Partitions' trunks +[0-9.]+ um +[0-9.]+ um +[1-9]" $(COMPLIANCE_FAULTS)/dummy-across/compliance.rpt \
	  || { echo "dummy-across: not found"; exit 1; }
	rm -f $(COMPLIANCE_FAULTS)/*.def $(COMPLIANCE_FAULTS)/*.gds

# RESERVED LINES
# A copy of the filled top GDS gets the chip's Metal4 line on every reserved
# track, as wide as the Metal4 width and cut only at the memories, where the
# partition's abstract leaves its slots. The kit's DRC deck then runs on the
# copy, and a marker within 1 um of a line fails. reserved-lines-top runs the
# Metal4 and Metal4 fill tables on the top GDS, on the copy and on a second
# copy whose lines stop one Metal4 spacing short of each memory, as the
# integration notes ask of the chip's lines. That second copy decides. Lines
# drawn right up to the memories meet the memories' own Metal4 supply stripes
# at their ends, so the first copy's markers are reported and do not fail.
# reserved-lines-top-full runs the whole deck on the copy without the extra
# rules, as sign-off's drc does on a design of over 10,000 cells.
.PHONY: reserved-lines-top reserved-lines-top-full test-reserved-lines
RESERVED_LINES := build/reserved_lines
RESERVED_LINES_THREADS ?= 2
RESERVED_LINES_PARTS ?= 3
RESERVED_LINES_TABLES := --table metaln --table metalnfiller
RESERVED_LINES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# The first argument is the level's GDS, the second the copy to write and the
# third the level's layout and its blocks.
reserved_lines_draw = mkdir -p $(dir $(2)) && $(PYTHON_EXE) scripts/reserved_lines.py draw --gds $(1) \
  --tech-lef $(TECH_LEF_FILE) --map $(PLATFORM_DIR)/sg13g2.map --out-gds $(2) $(3)
RESERVED_LINES_TOP = --top cru --def $(TOP)/final/cru.def --block cru_partition --block-def $(PARTITION)/final/cru_partition.def \
  --lef $(PARTITION_VIEWS)/cru_partition.lef $(COMPLIANCE_MEMORY_LEFS) \
  --phase $(call compliance_setting,$(TOP_CONFIG),RESERVED_TRACK_PHASE)

# The deck exits 1 on any marker, so a run counts only when its log ends in
# the deck's verdict. The first argument is the GDS, the second the run's
# folder and the third the deck's options.
reserved_lines_drc = rm -rf $(2) && mkdir -p $(2) && \
  { $(PYTHON_EXE) $(RESERVED_LINES_DECK) --path $(abspath $(1)) --run_dir $(abspath $(2)) \
    --run_mode deep --density_thr $(RESERVED_LINES_THREADS) $(3) > $(2).log 2>&1; \
  grep -qE "DRC Check (Passed|Failed: Violations)" $(2).log || { tail -20 $(2).log; exit 1; }; }
reserved_lines_markers = { $(PYTHON_EXE) scripts/reserved_lines.py markers --lines $(1).txt --run-dir $(2) > $(2).rpt; \
  status=$$?; cat $(2).rpt; test $$status -eq 0; }

reserved-lines-top:
	$(call reserved_lines_draw,$(TOP)/final/cru.gds,$(RESERVED_LINES)/cru_lines.gds,$(RESERVED_LINES_TOP))
	$(call reserved_lines_draw,$(TOP)/final/cru.gds,$(RESERVED_LINES)/cru_lines_short.gds,$(RESERVED_LINES_TOP) --stop-short)
	$(call reserved_lines_drc,$(TOP)/final/cru.gds,$(RESERVED_LINES)/metal4_before,$(RESERVED_LINES_TABLES))
	$(call reserved_lines_drc,$(RESERVED_LINES)/cru_lines_short.gds,$(RESERVED_LINES)/metal4_short,$(RESERVED_LINES_TABLES))
	$(call reserved_lines_drc,$(RESERVED_LINES)/cru_lines.gds,$(RESERVED_LINES)/metal4,$(RESERVED_LINES_TABLES))
	-$(call reserved_lines_markers,$(RESERVED_LINES)/cru_lines.gds,$(RESERVED_LINES)/metal4_before)
	-$(call reserved_lines_markers,$(RESERVED_LINES)/cru_lines.gds,$(RESERVED_LINES)/metal4)
	$(call reserved_lines_markers,$(RESERVED_LINES)/cru_lines_short.gds,$(RESERVED_LINES)/metal4_short)

reserved-lines-top-full:
	$(call reserved_lines_draw,$(TOP)/final/cru.gds,$(RESERVED_LINES)/full/cru_lines.gds,$(RESERVED_LINES_TOP))
	$(call reserved_lines_drc,$(RESERVED_LINES)/full/cru_lines.gds,$(RESERVED_LINES)/full/drc,\
	  --disable_extra_rules --mp $(RESERVED_LINES_PARTS))
	$(call reserved_lines_markers,$(RESERVED_LINES)/full/cru_lines.gds,$(RESERVED_LINES)/full/drc)

# FAULT
# On the partition, with lines that stop short of the memories, a fill shape
# kept only 0.31 um from the centre lines on either side of it must give fill
# spacing markers along the lines.
RESERVED_LINES_FAULT := build/reserved_lines_fault
test-reserved-lines:
	$(call reserved_lines_draw,$(PARTITION)/final/cru_partition.gds,$(RESERVED_LINES_FAULT)/cru_partition_lines.gds,\
	  --top cru_partition --def $(PARTITION)/final/cru_partition.def --lef $(COMPLIANCE_MEMORY_LEFS) \
	  --phase $(call compliance_setting,$(PARTITION_CONFIG),RESERVED_TRACK_PHASE) --stop-short)
	$(PYTHON_EXE) tests/cases/reserved_line_fill.py --gds $(RESERVED_LINES_FAULT)/cru_partition_lines.gds \
	  --top cru_partition --lines $(RESERVED_LINES_FAULT)/cru_partition_lines.gds.txt --map $(PLATFORM_DIR)/sg13g2.map \
	  --out $(RESERVED_LINES_FAULT)/cru_partition_fault.gds
	$(call reserved_lines_drc,$(RESERVED_LINES_FAULT)/cru_partition_fault.gds,$(RESERVED_LINES_FAULT)/metal4,$(RESERVED_LINES_TABLES))
	-$(call reserved_lines_markers,$(RESERVED_LINES_FAULT)/cru_partition_lines.gds,$(RESERVED_LINES_FAULT)/metal4)
	grep -E "^reserved lines: M4Fil.c +[0-9]+ markers, [1-9][0-9]* along a line" $(RESERVED_LINES_FAULT)/metal4.rpt \
	  || { echo "reserved lines: the fill beside the lines was not found"; exit 1; }
	$(PYTHON_EXE) tests/cases/reserved_line_fill.py --gds $(RESERVED_LINES_FAULT)/cru_partition_lines.gds \
	  --top cru_partition --lines $(RESERVED_LINES_FAULT)/cru_partition_lines.gds.txt --map $(PLATFORM_DIR)/sg13g2.map \
	  --out $(RESERVED_LINES_FAULT)/cru_partition_dummy_fault.gds --drawing
	$(call reserved_lines_drc,$(RESERVED_LINES_FAULT)/cru_partition_dummy_fault.gds,$(RESERVED_LINES_FAULT)/metal4_dummy,$(RESERVED_LINES_TABLES))
	-$(call reserved_lines_markers,$(RESERVED_LINES_FAULT)/cru_partition_lines.gds,$(RESERVED_LINES_FAULT)/metal4_dummy)
	grep -E "^reserved lines: M4.e +[0-9]+ markers, [1-9][0-9]* along a line" $(RESERVED_LINES_FAULT)/metal4_dummy.rpt \
	  || { echo "reserved lines: the dummy beside the lines was not found"; exit 1; }
