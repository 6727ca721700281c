# GROUNDED TIMING
# Sign-off's extraction does not see the metal fill, which each database
# holds as fill objects, nor the dummy Metal4, which only the GDS holds. A copy
# of each level's final layout carries both as VSS shapes, the pessimistic
# case for floating metal, and is extracted with the platform's rules. The
# copies are timed at the partition, at the top on the partition's views as
# the top's flow reads them, and flat. Any negative slack fails, and so does a
# missing input, report section or line. The layouts and fill files are
# named by absolute path, which no layout rule matches, so that no layout
# step runs.
.PHONY: grounded-timing grounded-timing-partition grounded-timing-top grounded-timing-flat \
  grounded-extraction-partition grounded-extraction-top test-grounded-timing

GROUNDED := build/grounded
GROUNDED_FROM := $(CURDIR)/build
GROUNDED_THREADS := 4
GROUNDED_TOOL = $(LAYOUT_TOOL) -exit -no_init -threads $(GROUNDED_THREADS)
GROUNDED_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
GROUNDED_SHAPES := metal_fill.txt metal4_dummy.txt
GROUNDED_MODES := func shift
GROUNDED_PARTITION_FILL ?= $(GROUNDED_FROM)/partition/fill
GROUNDED_TOP_FILL ?= $(GROUNDED_FROM)/top/fill

# The netlists are the ones that sign-off wrote from the same final DEF, so
# their names match the parasitics.
GROUNDED_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/cru_partition/layout/final.v
GROUNDED_TOP_NETLIST ?= $(SIGNOFF_OUT)/cru/layout/final.v

# EXTRACTION
# The extraction is nominal. Sign-off's slow and fast parasitics scale every
# capacitance by 1.12 and 0.88 through the *C_UNIT line, and these do the
# same. The first argument is the level, the second the folder to write, the
# third its final DEF, the fourth its fill folder and the fifth its LEFs
# beyond the kit's cells.
define grounded_extraction
rm -rf $(2)
mkdir -p $(2)
env TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(5)" FILLED_DEF=$(3) \
  GROUND_SHAPE_FILES="$(addprefix $(4)/,$(GROUNDED_SHAPES))" RCX_RULES=$(GROUNDED_RCX_RULES) \
  GROUNDED_SPEF=$(2)/$(1)_typ.spef $(GROUNDED_TOOL) scripts/ground_fill.tcl > $(2)/extraction.log 2>&1 \
  || { grep "^Error" $(2)/extraction.log || tail -20 $(2)/extraction.log; rm -f $(2)/*.spef; exit 1; }
for pair in slow:1.12 fast:0.88; do \
  corner=$${pair%%:*}; unit=$${pair##*:}; \
  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$unit PF/" $(2)/$(1)_typ.spef > $(2)/$(1)_$$corner.spef; \
  test $$(grep -c "^\*C_UNIT " $(2)/$(1)_$$corner.spef) -eq 1 && grep -qx "\*C_UNIT $$unit PF" $(2)/$(1)_$$corner.spef \
    || { echo "grounded: $(1)_typ.spef has no single *C_UNIT 1 PF line"; rm -f $(2)/*.spef; exit 1; }; \
done
{ sed -n "s/^ground fill: \(.* shapes on VSS .*\)/grounded: $(1) extraction \1/p" $(2)/extraction.log; \
  echo "grounded: $(1) extraction $$(grep -c '^\*D_NET ' $(2)/$(1)_typ.spef) nets of $$(sed -n \
    's/^ground fill: \([0-9]*\) routed signal nets.*/\1/p' $(2)/extraction.log) routed signal nets"; } > $(2)/extraction.txt
cat $(2)/extraction.txt
endef

GROUNDED_PARTITION_LEFS := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
grounded-extraction-partition:
	$(call grounded_extraction,cru_partition,$(GROUNDED)/cru_partition/parasitics,$(GROUNDED_FROM)/partition/final/cru_partition.def,\
	  $(GROUNDED_PARTITION_FILL),$(GROUNDED_PARTITION_LEFS))

grounded-extraction-top:
	$(call grounded_extraction,cru,$(GROUNDED)/cru/parasitics,$(GROUNDED_FROM)/top/final/cru.def,$(GROUNDED_TOP_FILL),\
	  $(PARTITION_VIEWS)/cru_partition.lef)

# TIMING
# One session a mode, each with setup at the slow corner, hold at both, and
# the worst slew and capacitance at both against the Liberty limits, over all
# pins and over the memories' read data nets. The functional session lists
# each of those nets in memory_outputs.txt. The first argument is the level,
# the second the report folder, the third the netlist, the fourth the folder
# of the extraction, the fifth and sixth the libraries of each corner, the
# seventh the shape files that the extraction must have drawn and the eighth
# the number of memory output nets that the level connects.
define grounded_timing
mkdir -p $(2)
rm -f $(2)/memory_outputs.txt
for mode in $(GROUNDED_MODES); do \
  env GROUNDED_LEVEL=$(1) GROUNDED_MODE=$$mode GROUNDED_NETLIST=$(3) GROUNDED_SDC=constraints/$(1).sdc \
    GROUNDED_SPEF_SLOW=$(strip $(4))/$(1)_slow.spef GROUNDED_SPEF_FAST=$(strip $(4))/$(1)_fast.spef \
    GROUNDED_LIBS_SLOW="$(5)" GROUNDED_LIBS_FAST="$(6)" GROUNDED_MEMORY_LIST=$(2)/memory_outputs.txt FLOW_HOME=$(FLOW_HOME) \
    $(GROUNDED_TOOL) scripts/grounded_timing.tcl > $(2)/$$mode.log 2>&1 \
    || echo "grounded: $(1) $$mode session: exit status $$?" >> $(2)/$$mode.log; \
done
{ cat $(strip $(4))/extraction.txt; grep -h "^grounded:" $(foreach mode,$(GROUNDED_MODES),$(2)/$(mode).log); } > $(2)/summary.txt
cat $(2)/summary.txt
rm -f $(2)/verdict.txt
tclsh scripts/grounded_verdict.tcl $(2)/summary.txt level $(1) $(strip $(8)) $(7)
{ echo PASS; sha256sum $(foreach c,typ slow fast,$(strip $(4))/$(1)_$(c).spef); } > $(2)/verdict.txt
endef

GROUNDED_PARTITION_DIR ?= $(GROUNDED)/cru_partition
GROUNDED_PARTITION_PARASITICS ?= $(GROUNDED)/cru_partition/parasitics
GROUNDED_PARTITION_EXTRACTION ?= grounded-extraction-partition

# Each of the partition's five memories drives 32 read data nets from port A.
# The top holds its memories only inside the partition's views.
GROUNDED_PARTITION_MEMORY_OUTPUTS := 160
grounded-timing-partition: $(GROUNDED_PARTITION_EXTRACTION)
	$(call grounded_timing,cru_partition,$(GROUNDED_PARTITION_DIR),$(GROUNDED_PARTITION_NETLIST),\
	  $(GROUNDED_PARTITION_PARASITICS),$(CELL_LIB_slow) $(MEMORY_LIBS_slow),$(CELL_LIB_fast) $(MEMORY_LIBS_fast),\
	  $(GROUNDED_SHAPES),$(GROUNDED_PARTITION_MEMORY_OUTPUTS))

grounded-timing-top: grounded-extraction-top
	$(call grounded_timing,cru,$(GROUNDED)/cru,$(GROUNDED_TOP_NETLIST),$(GROUNDED)/cru/parasitics,\
	  $(CELL_LIB_slow) $(PARTITION_VIEWS)/cru_partition_slow.lib,$(CELL_LIB_fast) $(PARTITION_VIEWS)/cru_partition_fast.lib,\
	  $(GROUNDED_SHAPES),0)

# Both levels' netlists, with the partition's parasitics on each copy.
grounded-timing-flat: grounded-extraction-partition grounded-extraction-top
	$(call flat_timing,$(GROUNDED)/flat,$(GROUNDED_TOP_NETLIST),$(GROUNDED_PARTITION_NETLIST),\
	  $(GROUNDED)/cru/parasitics/cru_slow.spef,$(GROUNDED)/cru/parasitics/cru_fast.spef,\
	  $(GROUNDED)/cru_partition/parasitics/cru_partition_slow.spef,\
	  $(GROUNDED)/cru_partition/parasitics/cru_partition_fast.spef,$(GROUNDED_THREADS))
	tclsh scripts/grounded_verdict.tcl $(GROUNDED)/flat/summary.txt flat

grounded-timing:
	@failed=""; \
	for step in grounded-timing-partition grounded-timing-top grounded-timing-flat; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "grounded: failed:$$failed"; exit 1; fi

# FAULTS
# The partition's check must fail on its grounded parasitics with every
# capacitance four times as large, on setup and on the capacitance of the
# memory outputs, and the extraction must stop on a fill folder without the
# dummy metal. The verdict must fail on a report with a timing or limit
# section missing, with a line that it cannot read, with an extraction that
# found no nets and with the partition's memory outputs given as none.
GROUNDED_FAULTS := build/grounded_faults
GROUNDED_FAULT_SCALE := 4
test-grounded-timing: grounded-extraction-partition
	rm -rf $(GROUNDED_FAULTS)
	mkdir -p $(GROUNDED_FAULTS)/scaled/parasitics $(GROUNDED_FAULTS)/no_dummy/fill
	cp $(GROUNDED_PARTITION_PARASITICS)/extraction.txt $(GROUNDED_FAULTS)/scaled/parasitics/
	for corner in slow fast; do \
	  tclsh tests/cases/scale_spef.tcl $(GROUNDED_PARTITION_PARASITICS)/cru_partition_$$corner.spef $(GROUNDED_FAULT_SCALE) \
	    $(GROUNDED_FAULTS)/scaled/parasitics/cru_partition_$$corner.spef || exit 1; \
	done
	$(MAKE) --no-print-directory grounded-timing-partition GROUNDED_PARTITION_EXTRACTION= \
	  GROUNDED_PARTITION_DIR=$(GROUNDED_FAULTS)/scaled GROUNDED_PARTITION_PARASITICS=$(GROUNDED_FAULTS)/scaled/parasitics \
	  > $(GROUNDED_FAULTS)/scaled.log 2>&1 \
	  && { echo "test: the grounded check passed parasitics scaled by $(GROUNDED_FAULT_SCALE)"; exit 1; }; \
	  grep "^grounded: FAIL" $(GROUNDED_FAULTS)/scaled.log; \
	  grep -q "^grounded: FAIL cru_partition func setup slow: -[0-9.]* ns$$" $(GROUNDED_FAULTS)/scaled.log \
	  || { echo "test: the grounded check failed, but not on setup"; exit 1; }; \
	  grep -q "^grounded: FAIL cru_partition func capacitance slow: -[0-9.]* fF$$" $(GROUNDED_FAULTS)/scaled.log \
	  && grep -q "^grounded: FAIL cru_partition func memory outputs: capacitance -[0-9.]* fF$$" $(GROUNDED_FAULTS)/scaled.log \
	  || { echo "test: the grounded check failed, but not on the capacitance limit"; exit 1; }
	ln -s $(GROUNDED_PARTITION_FILL)/metal_fill.txt $(GROUNDED_FAULTS)/no_dummy/fill/
	$(MAKE) --no-print-directory grounded-extraction-partition GROUNDED=$(GROUNDED_FAULTS)/no_dummy \
	  GROUNDED_PARTITION_FILL=$(CURDIR)/$(GROUNDED_FAULTS)/no_dummy/fill > $(GROUNDED_FAULTS)/no_dummy.log 2>&1 \
	  && { echo "test: the extraction ran without the dummy metal"; exit 1; }; \
	  grep "^Error" $(GROUNDED_FAULTS)/no_dummy.log; \
	  grep -q "^Error: .*ground fill: no file .*/metal4_dummy.txt$$" $(GROUNDED_FAULTS)/no_dummy.log \
	  && test -z "$$(ls $(GROUNDED_FAULTS)/no_dummy/cru_partition/parasitics/*.spef 2>/dev/null)" \
	  || { echo "test: the extraction failed, but not on the missing dummy metal"; exit 1; }
	for fault in missing:"hold fast: missing" unparsed:"line not understood" no_nets:"0 nets extracted" \
	  no_slew:"shift slew fast: missing" no_memory_outputs:"func memory outputs: missing" \
	  memories_outside:"memory outputs: none at this level, $(GROUNDED_PARTITION_MEMORY_OUTPUTS) expected"; do \
	  report=$${fault%%:*}; line=$${fault#*:}; \
	  case $$report in \
	    missing) grep -v " hold fast " $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	    unparsed) sed '2i grounded: cru_partition timing looks fine' $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	    no_nets) sed 's/extraction [0-9]* nets/extraction 0 nets/' $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	    no_slew) grep -v " shift slew fast " $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	    no_memory_outputs) grep -v " func memory outputs " $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	    memories_outside) sed 's/ memory outputs .*/ memory outputs none at this level/' $(GROUNDED_FAULTS)/scaled/summary.txt ;; \
	  esac > $(GROUNDED_FAULTS)/$$report.txt; \
	  tclsh scripts/grounded_verdict.tcl $(GROUNDED_FAULTS)/$$report.txt level cru_partition \
	    $(GROUNDED_PARTITION_MEMORY_OUTPUTS) $(GROUNDED_SHAPES) \
	    > $(GROUNDED_FAULTS)/$$report.verdict && { echo "test: the verdict passed the $$report report"; exit 1; }; \
	  grep -F "$$line" $(GROUNDED_FAULTS)/$$report.verdict || { echo "test: the verdict missed the $$report report"; exit 1; }; \
	done
	echo "test: the grounded check fails on scaled parasitics, a missing dummy file and broken reports"
