# FULL SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on the
# partition and on the top, one whole run at a time, then the project's own
# checks on the final layouts and netlists. Each step runs even when an
# earlier one failed, and the target fails at the end if any did, so that one
# run lists all the work left.
.PHONY: signoff signoff-partition signoff-top scan-final-partition scan-final-top xcheck-final-top flat-final-top \
  enables-final-partition enables-final-top

SIGNOFF_OUT := build/signoff
# Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
SIGNOFF_STEPS := signoff-partition signoff-top check-layout-partition check-layout-top \
  scan-final-partition scan-final-top xcheck-partition xcheck-final-top enables-rtl enables-final-partition \
  enables-final-top flat-final-top

signoff-partition: $(PARTITION)/final/cru_partition.gds $(PARTITION)/views/cru_partition.lef
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/cru_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/cru_partition.log 2>&1; \
	  status=$$?; tail -45 $(SIGNOFF_OUT)/cru_partition.log; exit $$status

# The top's levels check reads the partition's last whole run, and the flat
# timing reads both runs' netlists and parasitics. Each step names its files,
# not the step that wrote them, so that no run is repeated.
signoff-top: $(TOP)/final/cru.gds $(SIGNOFF_OUT)/cru_partition/report.json
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/cru.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/cru.log 2>&1; \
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

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
