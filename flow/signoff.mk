# FULL SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on the
# partition and on the top, one whole run at a time, then the DRC runs with
# the kit's extra rules, the project's own checks and the hand-off views. Each
# step runs even when an earlier one failed, and the target fails at the end
# if any did, so that one run lists all the work left.
.PHONY: signoff signoff-partition signoff-top scan-final-partition scan-final-top xcheck-final-top flat-final-top \
  decks-extra-partition decks-extra-top enables-final-partition enables-final-top

SIGNOFF_OUT := build/signoff
# Each whole run writes its figures to runs/signoff.csv. A release run adds
# the release bars: SIGNOFF_RELEASE=--release.
SIGNOFF_RECORD ?= --record
SIGNOFF_RELEASE ?=
SIGNOFF_BACKGROUND_STEPS := decks-extra-top
SIGNOFF_FIRST_STEPS := antenna-top
# The hand-off takes the parasitics of the grounded timing, so it comes last.
SIGNOFF_STEPS := decks-extra-partition check-layout-partition check-layout-top scan-final-partition scan-final-top \
  xcheck-partition xcheck-final-top reset-phase merge-stamps enables-rtl enables-final-partition enables-final-top flat-final-top \
  compliance-partition compliance-top grounded-timing-partition grounded-timing-top grounded-timing-flat handoff

signoff-partition: $(PARTITION)/final/cru_partition.gds $(PARTITION)/views/cru_partition.lef
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/cru_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(SIGNOFF_OUT)/cru_partition.log 2>&1; \
	  status=$$?; tail -45 $(SIGNOFF_OUT)/cru_partition.log; exit $$status

# The top's levels check reads the partition's last whole run, and the flat
# timing reads both runs' netlists and parasitics. Each step names its files,
# not the step that wrote them, so that no run is repeated.
signoff-top: $(TOP)/final/cru.gds $(SIGNOFF_OUT)/cru_partition/report.json
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/cru.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(SIGNOFF_OUT)/cru.log 2>&1; \
	  status=$$?; tail -45 $(SIGNOFF_OUT)/cru.log; exit $$status

scan-final-partition: $(PARTITION)/final/cru_partition.gds
	$(MAKE) --no-print-directory scan-partition PARTITION_CHECK_NETLIST=$(PARTITION)/final/cru_partition.v

scan-final-top: $(TOP)/final/cru.gds
	$(MAKE) --no-print-directory scan-top TOP_CHECK_NETLIST=$(TOP)/final/cru.v

xcheck-final-top: $(TOP)/final/cru.gds
	$(MAKE) --no-print-directory xcheck-top TOP_CHECK_NETLIST=$(TOP)/final/cru.v

enables-final-partition: $(PARTITION)/final/cru_partition.gds
	$(MAKE) --no-print-directory enables-partition PARTITION_CHECK_NETLIST=$(PARTITION)/final/cru_partition.v

enables-final-top: $(TOP)/final/cru.gds
	$(MAKE) --no-print-directory enables-top TOP_CHECK_NETLIST=$(TOP)/final/cru.v

flat-final-top: $(SIGNOFF_OUT)/cru/report.json $(SIGNOFF_OUT)/cru_partition/report.json
	$(MAKE) --no-print-directory flat-top FLAT_TOP_RUN=$(SIGNOFF_OUT)/cru FLAT_PARTITION_RUN=$(SIGNOFF_OUT)/cru_partition

$(SIGNOFF_OUT)/cru_partition/report.json $(SIGNOFF_OUT)/cru/report.json:
	@echo "signoff: $@ is missing, so the step that reads it cannot run"; exit 1

# DRC WITH THE KIT'S EXTRA RULES
# A release run leaves the extra rules out above 10,000 cells, and the top's
# routine configuration leaves them out as well, so both levels run them here
# on the GDS of the whole runs, each under an output folder of its own.
decks-extra-partition: $(SIGNOFF_OUT)/cru_partition/report.json
	$(SIGNOFF) run signoff/cru_partition.toml --only drc -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/cru_partition_extra_rules > $(SIGNOFF_OUT)/cru_partition_extra_rules.log 2>&1; \
	  status=$$?; tail -8 $(SIGNOFF_OUT)/cru_partition_extra_rules.log; exit $$status

# It reads the top's GDS as built, and needs only the partition's run. Four
# deck jobs side by side reached the machine's 48 GB in run 017, and the
# longest of them was stopped, so it runs three.
SIGNOFF_EXTRA_TOP_JOBS ?= 3
decks-extra-top: $(SIGNOFF_OUT)/cru_partition/report.json
	$(SIGNOFF) run signoff/cru_extra_rules.toml --only drc -j $(SIGNOFF_EXTRA_TOP_JOBS) \
	  --out $(SIGNOFF_OUT)/cru_extra_rules > $(SIGNOFF_OUT)/cru_extra_rules.log 2>&1; \
	  status=$$?; tail -8 $(SIGNOFF_OUT)/cru_extra_rules.log; exit $$status

# Both layouts are built first. The whole runs go one at a time. The top's
# DRC with the extra rules takes over an hour and a half, so it runs in the
# background, with a log of its own, while the other steps go on. With the
# partition signed off, the top's decks keep the partitions as black boxes,
# and the background DRC starts as soon as the partition's run has passed,
# beside the top's whole run and the antenna check. Otherwise the decks check
# inside the partitions, and two DRC runs of the top side by side ran out of
# memory, so it starts only after the top's whole run and the antenna check,
# which needs about 10 GB.
signoff:
	@failed=""; \
	background() { \
	  for step in $(SIGNOFF_BACKGROUND_STEPS); do \
	    ( $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/steps/$$step.log 2>&1; \
	      echo $$? > $(SIGNOFF_OUT)/steps/$$step.status ) & \
	  done; \
	}; \
	$(MAKE) --no-print-directory $(TOP)/final/cru.gds || failed="$$failed layout"; \
	$(MAKE) --no-print-directory signoff-partition || failed="$$failed signoff-partition"; \
	mkdir -p $(SIGNOFF_OUT)/steps; \
	rm -f $(SIGNOFF_OUT)/steps/*.status; \
	early=""; \
	if grep -q '"verdict": *"PASS"' $(SIGNOFF_OUT)/cru_partition/report.json 2>/dev/null; then \
	  early=yes; echo "signoff: the partition is signed off, so the top's extra-rules DRC starts now"; background; \
	fi; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	for step in $(SIGNOFF_FIRST_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ -n "$$early" ] || background; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for step in $(SIGNOFF_BACKGROUND_STEPS); do \
	  status=$$(cat $(SIGNOFF_OUT)/steps/$$step.status 2>/dev/null || echo missing); \
	  echo "signoff: $$step exit $$status"; tail -8 $(SIGNOFF_OUT)/steps/$$step.log; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# RELEASE
# The same run with the release bars, where nothing may be open. A release
# compares its figures with runs/signoff.csv and cannot write it, so the
# routine run that it follows records them and the file is committed first.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release SIGNOFF_RECORD=
