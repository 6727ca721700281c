# HAND-OFF
# The views of both levels for chip integration, made from the databases of
# the last whole sign-off run. Those databases are named by absolute path,
# which no layout rule matches, so that a hand-off takes them as they stand
# and never starts a layout step. make signoff is what rebuilds them.
.PHONY: handoff handoff-check test-handoff-check test-handoff-antenna test-handoff-grounded

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FAULTS := build/handoff_faults
HANDOFF_FROM := $(CURDIR)/build
HANDOFF_THREADS := 4
HANDOFF_TOOL = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_DIODE := sg13g2_antennanp
HANDOFF_LEVELS := cru_partition cru

# CORNERS
# The libraries of each corner.
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MEMORY_LIBS_slow := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MEMORY_LIBS_typ := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
MEMORY_LIBS_fast := $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Libraries that a level's netlist links to at a corner: the top takes the
# partition from its hand-off view.
handoff_libs = $(CELL_LIB_$(2)) $(if $(filter cru,$(1)),$(HANDOFF)/cru_partition/cru_partition_$(2).lib,$(MEMORY_LIBS_$(2)))
handoff_corner_libs = $(foreach c,$(HANDOFF_CORNERS),$(2)_$(c)="$(call handoff_libs,$(1),$(c))")

# FILES OF A LEVEL
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _scan.stil _spares.txt \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc)) \
  $(if $(wildcard build/compliance/$(1)/$(HANDOFF_COMPLIANCE)),$(HANDOFF)/$(1)/$(HANDOFF_COMPLIANCE)) \
  $(if $(wildcard build/compliance/$(1)/$(HANDOFF_DUMMY_REPORT)),$(HANDOFF)/$(1)/$(HANDOFF_DUMMY_REPORT))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt)
	$(MAKE) --no-print-directory handoff-check
	ls -l $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))

# GDS
# The flow's stream step already merges the memories' layouts into the
# partition and the partition's into the top. The signed-off GDS is copied
# as it is, once it is seen to hold every cell of those layouts in full.
$(HANDOFF)/cru_partition/cru_partition.gds: $(HANDOFF_FROM)/partition/final/cru_partition.gds flow/handoff/gds.py
	mkdir -p $(@D)
	python3 flow/handoff/gds.py $< cru_partition $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
	cp $< $@

$(HANDOFF)/cru/cru.gds: $(HANDOFF_FROM)/top/final/cru.gds $(HANDOFF_FROM)/partition/final/cru_partition.gds \
    flow/handoff/gds.py
	mkdir -p $(@D)
	python3 flow/handoff/gds.py $< cru $(HANDOFF_FROM)/partition/final/cru_partition.gds
	cp $< $@

# NETLISTS AND PARASITICS
# The netlist is the one that sign-off wrote from the final DEF and timed
# with its own extraction. It must agree with the flow's netlist. The
# parasitics are those of the grounded timing, extracted from the same final
# DEF with the metal fill and the dummy Metal4 as grounded shapes, so their
# names match the netlist. Sign-off's extraction leaves both out.
$(HANDOFF)/cru_partition/cru_partition.v: $(HANDOFF_FROM)/signoff/cru_partition/layout/final.v \
    $(HANDOFF_FROM)/partition/final/cru_partition.v flow/handoff/compare_netlists.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/compare_netlists.tcl $(wordlist 1,2,$^) $(HANDOFF_DIODE)
	cp $< $@

$(HANDOFF)/cru/cru.v: $(HANDOFF_FROM)/signoff/cru/layout/final.v $(HANDOFF_FROM)/top/final/cru.v \
    flow/handoff/compare_netlists.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/compare_netlists.tcl $(wordlist 1,2,$^) $(HANDOFF_DIODE)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval \
  $(HANDOFF)/$(level)/$(level)_$(c).spef: $(HANDOFF_FROM)/grounded/$(level)/parasitics/$(level)_$(c).spef \
    $(HANDOFF_FROM)/grounded/$(level)/verdict.txt ; \
  { head -1 $$(word 2,$$^) | grep -qx PASS && tail -n +2 $$(word 2,$$^) | sha256sum --check --quiet --strict; } \
    || { echo "handoff: the grounded timing of $(level) did not pass on these parasitics"; exit 1; }; \
  mkdir -p $$(@D) && cp $$< $$@)))

# The grounded timing writes its verdict only when it passes, with the hashes
# of the parasitics that it timed, so a hand-off cannot take parasitics that
# were not timed.
$(HANDOFF_FROM)/grounded/%/verdict.txt:
	@echo "handoff: $@ is missing; make grounded-timing first"; exit 1

# PARTITION VIEWS
# The partition's views were written one corner a session from its
# constraints without set_driving_cell, and the top was signed off on them,
# so they are copied.
$(HANDOFF)/cru_partition/cru_partition.lef: $(HANDOFF_FROM)/partition/views/cru_partition.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cru_partition/cru_partition_%.lib: $(HANDOFF_FROM)/partition/views/cru_partition_%.lib
	mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# Written like the partition's, from the top's final database, one corner a
# session, but with the hand-off's own parasitics of that corner, in which
# the fill and the dummy Metal4 are grounded, so that the top's Liberty and
# SPEF agree. The constraints are read in the layout flow's mode, which
# leaves scan_en and test_mode free, so that the model holds the arcs of
# both modes.
TOP_TRACK_PHASE := $(shell sed -n 's/^export RESERVED_TRACK_PHASE = //p' flow/top/config.mk)
TOP_VIEWS := $(HANDOFF)/cru/cru.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cru/cru_$(c).lib)
$(TOP_VIEWS) &: $(HANDOFF_FROM)/top/results/ihp-sg13g2/cru/base/6_final.odb \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cru/cru_$(c).spef) $(TOP_SDC) flow/top/views.tcl flow/top/lef_antenna.tcl \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cru_partition/cru_partition_$(c).lib)
	mkdir -p $(HANDOFF)/cru $(HANDOFF_WORK)
	grep -v "set_driving_cell" $(TOP_SDC) > $(HANDOFF_WORK)/cru_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  env MODE=flow VIEW_CORNER=$$corner $(call handoff_corner_libs,cru,VIEW_LIBS) \
	    VIEW_DB=$(word 1,$^) VIEW_SPEF=$(HANDOFF)/cru/cru_$$corner.spef VIEW_SDC=$(HANDOFF_WORK)/cru_views.sdc \
	    VIEW_DIR=$(HANDOFF)/cru PLATFORM_DIR=$(PLATFORM_DIR) RESERVED_TRACK_PHASE=$(TOP_TRACK_PHASE) PROJECT_DIR=$(CURDIR) \
	    $(HANDOFF_TOOL) flow/top/views.tcl > $(HANDOFF_WORK)/cru_views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/cru_views_$$corner.log; rm -f $(TOP_VIEWS); exit 1; }; \
	done
	grep -h "^views:" $(HANDOFF_WORK)/cru_views_slow.log

# CONSTRAINTS
# One plain SDC a mode, as sign-off reads the project's constraints: with
# the clock tree built, so that the port budgets count from the register
# nearest the mean clock arrival, and propagated clocks. A constraint that
# matches nothing here would be left out of the SDC, so it fails the step.
define handoff_sdc
mkdir -p $(HANDOFF_WORK)
env MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(call handoff_corner_libs,$(1),HANDOFF_LIBS) \
  $(foreach c,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(c)=$(HANDOFF)/$(1)/$(1)_$(c).spef) \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_SDC_OUT=$@ \
  $(HANDOFF_TOOL) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_sdc.log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_sdc.log; rm -f $@; exit 1; }
! grep "not found" $(HANDOFF_WORK)/$(1)_$(2)_sdc.log || { rm -f $@; exit 1; }
grep "^sdc:" $(HANDOFF_WORK)/$(1)_$(2)_sdc.log
endef

$(HANDOFF)/cru_partition/cru_partition_%.sdc: constraints/cru_partition.sdc flow/handoff/sdc.tcl \
    $(HANDOFF)/cru_partition/cru_partition.v $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cru_partition/cru_partition_$(c).spef)
	$(call handoff_sdc,cru_partition,$*)

$(HANDOFF)/cru/cru_%.sdc: constraints/cru.sdc flow/handoff/sdc.tcl $(HANDOFF)/cru/cru.v \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cru/cru_$(c).spef $(HANDOFF)/cru_partition/cru_partition_$(c).lib)
	$(call handoff_sdc,cru,$*)

# SCAN CHAINS
# Each chain traced through the final netlist, in STIL. The top's chains
# through the partitions take in the partition's own description.
define handoff_scan
mkdir -p $(HANDOFF_WORK)
env SCAN_LEVEL=$(1) SCAN_LEFS="$(2)" SCAN_LIBS="$(call handoff_libs,$(1),slow)" SCAN_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  SCAN_STIL=$@ $(3) $(HANDOFF_TOOL) flow/handoff/scan.tcl > $(HANDOFF_WORK)/$(1)_scan.log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)_scan.log; rm -f $@; exit 1; }
grep "^scan: [0-9]* chains" $(HANDOFF_WORK)/$(1)_scan.log
endef

$(HANDOFF)/cru_partition/cru_partition_scan.stil: $(HANDOFF)/cru_partition/cru_partition.v flow/handoff/scan.tcl
	$(call handoff_scan,cru_partition,$(TECH_LEF_FILE) $(SYNTH_LEFS))

$(HANDOFF)/cru/cru_scan.stil: $(HANDOFF)/cru/cru.v $(HANDOFF)/cru_partition/cru_partition_scan.stil \
    $(HANDOFF)/cru_partition/cru_partition.lef $(HANDOFF)/cru_partition/cru_partition_slow.lib flow/handoff/scan.tcl
	$(call handoff_scan,cru,$(TECH_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(HANDOFF)/cru_partition/cru_partition.lef,SCAN_PARTITION_STIL=$(HANDOFF)/cru_partition/cru_partition_scan.stil)

# SPARE CELLS
# Every spare of the final layout with its cell, place, group and clock.
$(HANDOFF)/cru_partition/cru_partition_spares.txt: $(HANDOFF_FROM)/partition/final/cru_partition.def \
    $(HANDOFF_FROM)/partition/reports/ihp-sg13g2/cru_partition/base/spares.rpt flow/handoff/spares.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/spares.tcl cru_partition $(word 2,$^) $< $@

$(HANDOFF)/cru/cru_spares.txt: $(HANDOFF_FROM)/top/final/cru.def \
    $(HANDOFF_FROM)/top/reports/ihp-sg13g2/cru/base/spares.rpt flow/handoff/spares.tcl
	mkdir -p $(@D)
	tclsh flow/handoff/spares.tcl cru $(word 2,$^) $< $@

# COMPLIANCE REPORT
# The compliance report of each level (padding, clock layers, reserved
# tracks, utilization and channels) is copied in beside the views and listed
# in the manifest. HANDOFF_COMPLIANCE names the file that the compliance
# step writes to build/compliance/LEVEL/. Until it is there, the manifest
# says that the folder has none.
HANDOFF_COMPLIANCE ?= compliance.rpt
$(HANDOFF)/%/$(HANDOFF_COMPLIANCE): $(HANDOFF_FROM)/compliance/%/$(HANDOFF_COMPLIANCE)
	mkdir -p $(@D)
	cp $< $@

# The datatype check of the dummy metal in the final GDS goes with it.
HANDOFF_DUMMY_REPORT ?= dummy_metal.rpt
$(HANDOFF)/%/$(HANDOFF_DUMMY_REPORT): $(HANDOFF_FROM)/compliance/%/$(HANDOFF_DUMMY_REPORT)
	mkdir -p $(@D)
	cp $< $@

# MANIFESTS
# Each file with its sha256, the commit and the sign-off run. Files copied
# from that run's inputs are held to the hashes in its report.
$(HANDOFF)/cru_partition/manifest.txt: $(call handoff_files,cru_partition) \
    $(HANDOFF_FROM)/signoff/cru_partition/report.json flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl cru_partition $(@D) build/signoff/cru_partition/report.json $@ \
	  build/compliance/cru_partition/$(HANDOFF_COMPLIANCE) cru_partition.gds=build/partition/final/cru_partition.gds

$(HANDOFF)/cru/manifest.txt: $(call handoff_files,cru) $(HANDOFF)/cru_partition/manifest.txt \
    $(HANDOFF_FROM)/signoff/cru/report.json flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl cru $(@D) build/signoff/cru/report.json $@ \
	  build/compliance/cru/$(HANDOFF_COMPLIANCE) cru.gds=build/top/final/cru.gds \
	  ../cru_partition/cru_partition.lef=build/partition/views/cru_partition.lef \
	  $(foreach c,$(HANDOFF_CORNERS),../cru_partition/cru_partition_$(c).lib=build/partition/views/cru_partition_$(c).lib)

# READ-BACK CHECK
# Each view is read by what would use it. At every corner and in each mode
# the netlist, parasitics and SDC are loaded in the timing tool, where every
# driver with a load must have its parasitics, no constraint may match
# nothing, and the level's Liberty view must hold each port in its
# direction and each clock port as a clock. The abstract is read in the
# layout tool and must hold the same ports. A session that fails or stops
# short fails the check. HANDOFF_CHECK_VIEWS and HANDOFF_CHECK_LOGS name
# another folder of views and another folder for the logs. The top's
# abstract must also give each signal pin its antenna figures, since the
# chip's router checks the wires that it adds to the pins by them.
READBACK_ITEMS := 4
HANDOFF_ANTENNA_LEVELS := cru
define handoff_readback
mkdir -p $(3)
rm -f $(3)/*.log $(3)/ports.txt
for corner in $(HANDOFF_CORNERS); do \
  for mode in $(HANDOFF_MODES); do \
    log=$(3)/$${corner}_$${mode}.log; \
    env READBACK_LEVEL=$(1) READBACK_CORNER=$$corner READBACK_MODE=$$mode $(call handoff_corner_libs,$(1),READBACK_LIBS) \
      READBACK_NETLIST=$(2)/$(1).v READBACK_SPEF=$(2)/$(1)_$$corner.spef READBACK_SDC=$(2)/$(1)_$$mode.sdc \
      READBACK_LIBERTY=$(2)/$(1)_$$corner.lib READBACK_PORTS=$(3)/ports.txt \
      $(HANDOFF_TOOL) scripts/readback_timing.tcl > $$log 2>&1 \
      || echo "readback: FAIL $(1) $$corner $$mode session: exit status $$?" >> $$log; \
    unmatched=$$(grep -c "not found" $$log); \
    if [ $$unmatched -gt 0 ]; then \
      echo "readback: FAIL $(1) $$corner $$mode constraints: $$unmatched objects not found, $$(grep -m 1 'not found' $$log)" >> $$log; \
    else \
      echo "readback: ok   $(1) $$corner $$mode constraints: every object of $(1)_$$mode.sdc found" >> $$log; \
    fi; \
  done; \
done
env READBACK_LEVEL=$(1) READBACK_TECH_LEF=$(TECH_LEF_FILE) READBACK_LEF=$(2)/$(1).lef READBACK_PORTS=$(3)/ports.txt \
  READBACK_ANTENNA=$(if $(filter $(1),$(HANDOFF_ANTENNA_LEVELS)),1,0) \
  $(HANDOFF_TOOL) scripts/readback_lef.tcl > $(3)/lef.log 2>&1 \
  || echo "readback: FAIL $(1) lef session: exit status $$?" >> $(3)/lef.log
cat $(3)/*.log | grep "^readback: \(ok\|FAIL\)" > $(3)/summary.txt; cat $(3)/summary.txt
sessions=$$(( $(words $(HANDOFF_CORNERS)) * $(words $(HANDOFF_MODES)) )); \
  ! grep -q "^readback: FAIL" $(3)/summary.txt \
  && test $$(grep -c "^readback: ok" $(3)/summary.txt) -eq $$(( sessions * $(READBACK_ITEMS) + 1 )) \
  && test $$(cat $(3)/*.log | grep -c "^readback: end") -eq $$(( sessions + 1 )) \
  && echo "readback: PASS $(1)" || { echo "readback: FAIL $(1)"; exit 1; }
endef

handoff-check: $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level))

handoff-check-%: $(HANDOFF)/%/manifest.txt
	$(call handoff_readback,$*,$(or $(HANDOFF_CHECK_VIEWS),$(HANDOFF)/$*),$(or $(HANDOFF_CHECK_LOGS),$(HANDOFF_WORK)/readback)/$*)

# The check must fail on the partition's views with one pin taken out of
# the slow Liberty view, and name that pin.
HANDOFF_FAULT_PIN := readout_ready
test-handoff-check: $(HANDOFF)/cru_partition/manifest.txt
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/cru_partition
	for file in $(call handoff_files,cru_partition); do ln -s $(CURDIR)/$$file $(HANDOFF_FAULTS)/cru_partition/; done
	rm $(HANDOFF_FAULTS)/cru_partition/cru_partition_slow.lib
	tclsh tests/cases/drop_liberty_pin.tcl $(HANDOFF)/cru_partition/cru_partition_slow.lib $(HANDOFF_FAULT_PIN) \
	  $(HANDOFF_FAULTS)/cru_partition/cru_partition_slow.lib
	$(MAKE) --no-print-directory handoff-check-cru_partition HANDOFF_CHECK_VIEWS=$(HANDOFF_FAULTS)/cru_partition \
	  HANDOFF_CHECK_LOGS=$(HANDOFF_FAULTS)/readback > $(HANDOFF_FAULTS)/check.log 2>&1 \
	  && { echo "test: the read-back check passed a Liberty view without $(HANDOFF_FAULT_PIN)"; exit 1; }; \
	  grep "^readback: FAIL" $(HANDOFF_FAULTS)/check.log; \
	  grep -q "^readback: FAIL cru_partition slow .* liberty: .*$(HANDOFF_FAULT_PIN) missing" $(HANDOFF_FAULTS)/check.log \
	  || { echo "test: the read-back check failed, but not on the missing pin"; exit 1; }
	echo "test: the read-back check fails on cru_partition_slow.lib without $(HANDOFF_FAULT_PIN)"

# The check must fail on the top's views with one antenna figure taken out
# of one input pin of the abstract, and name that pin and figure: the
# diffusion, and the Metal1 of the cells' pins.
HANDOFF_ANTENNA_FAULT_PIN := hit_data[79]
define handoff_antenna_fault
rm -rf $(HANDOFF_FAULTS)/cru
mkdir -p $(HANDOFF_FAULTS)/cru
for file in $(call handoff_files,cru); do ln -s $(CURDIR)/$$file $(HANDOFF_FAULTS)/cru/; done
rm $(HANDOFF_FAULTS)/cru/cru.lef
tclsh tests/cases/drop_lef_antenna.tcl $(HANDOFF)/cru/cru.lef '$(HANDOFF_ANTENNA_FAULT_PIN)' '$(1)' \
  $(HANDOFF_FAULTS)/cru/cru.lef
$(MAKE) --no-print-directory handoff-check-cru HANDOFF_CHECK_VIEWS=$(HANDOFF_FAULTS)/cru \
  HANDOFF_CHECK_LOGS=$(HANDOFF_FAULTS)/readback > $(HANDOFF_FAULTS)/cru_check.log 2>&1 \
  && { echo "test: the read-back check passed an abstract without $(2) on $(HANDOFF_ANTENNA_FAULT_PIN)"; exit 1; }; \
  grep "^readback: FAIL" $(HANDOFF_FAULTS)/cru_check.log; \
  grep -qF "$(HANDOFF_ANTENNA_FAULT_PIN) has no $(2)" $(HANDOFF_FAULTS)/cru_check.log \
  || { echo "test: the read-back check failed, but not on the missing $(2)"; exit 1; }
echo "test: the read-back check fails on cru.lef without $(2) on $(HANDOFF_ANTENNA_FAULT_PIN)"
endef

test-handoff-antenna: $(HANDOFF)/cru/manifest.txt
	$(call handoff_antenna_fault,ANTENNADIFFAREA,ANTENNADIFFAREA)
	$(call handoff_antenna_fault,ANTENNAPARTIALMETALAREA [0-9.]* LAYER Metal1,ANTENNAPARTIALMETALAREA on Metal1)

# The SPEF of a level must not be taken when the grounded timing's verdict
# does not hold the hashes of the parasitics, here with one hash changed.
HANDOFF_GROUNDED_FAULTS := build/handoff_grounded_faults
test-handoff-grounded:
	rm -rf $(HANDOFF_GROUNDED_FAULTS)
	mkdir -p $(HANDOFF_GROUNDED_FAULTS)/from/grounded/cru_partition
	ln -s $(CURDIR)/build/grounded/cru_partition/parasitics $(HANDOFF_GROUNDED_FAULTS)/from/grounded/cru_partition/
	grep -qx PASS build/grounded/cru_partition/verdict.txt
	awk 'NR == 2 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
	  build/grounded/cru_partition/verdict.txt > $(HANDOFF_GROUNDED_FAULTS)/from/grounded/cru_partition/verdict.txt
	$(MAKE) --no-print-directory $(HANDOFF_GROUNDED_FAULTS)/out/cru_partition/cru_partition_typ.spef \
	  HANDOFF=$(HANDOFF_GROUNDED_FAULTS)/out HANDOFF_FROM=$(CURDIR)/$(HANDOFF_GROUNDED_FAULTS)/from \
	  > $(HANDOFF_GROUNDED_FAULTS)/copy.log 2>&1 && { echo "test: the hand-off took parasitics that were not timed"; exit 1; }; \
	  grep "^handoff: the grounded timing of cru_partition did not pass on these parasitics" $(HANDOFF_GROUNDED_FAULTS)/copy.log \
	  && test ! -e $(HANDOFF_GROUNDED_FAULTS)/out/cru_partition/cru_partition_typ.spef \
	  || { echo "test: the hand-off failed, but not on the verdict"; exit 1; }
