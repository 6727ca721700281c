# ANTENNA ACROSS THE PARTITION EDGE
# Sign-off checks antennas at the top with the partitions as abstracts, so
# the gates that a top wire reaches through a partition input stay unseen.
# This check runs the kit's antenna deck on the merged layout with a
# stricter diode rule: a step counts a diode only if the net as built up to
# that step reaches it. The deck is derived from the installed kit at each
# run and written to the output folder.
.PHONY: antenna-top test-antenna-check

PYTHON_EXE ?= python3
KLAYOUT ?= klayout
ANTENNA_THREADS ?= 4
ANTENNA_GDS ?= $(TOP)/final/cru.gds
ANTENNA_DIR ?= $(TOP)/antenna
ANTENNA_DEFS ?= $(TOP)/final/cru.def $(PARTITION)/final/cru_partition.def
ANTENNA_FULL_CELLS := cru_partition $(MEMORIES)

antenna-top: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON_EXE) scripts/antenna_check.py --gds $(ANTENNA_GDS) --top cru --out $(ANTENNA_DIR) \
	  $(addprefix --def ,$(ANTENNA_DEFS)) $(addprefix --full-cell ,$(ANTENNA_FULL_CELLS)) \
	  --klayout $(KLAYOUT) --threads $(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.rpt 2>&1; \
	  status=$$?; cat $(ANTENNA_DIR)/antenna.rpt; exit $$status

# FAULTS
# The check must fail on a copy of the top without the diodes at one
# partition's inputs and with a Metal4 strip at up to four of them, with
# markers inside that partition, and on a run that cannot read its layout or
# the kit. The first partition is taken because it has the most pins with a
# free track for such a strip. How many pins have one changes with the top's
# routing (four in release 1.0, three once the input ports had diodes).
ANTENNA_FAULTS ?= $(TOP)/antenna_faults
ANTENNA_FAULT_PARTITION ?= u_partition_0
test-antenna-check: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_FAULTS)
	mkdir -p $(ANTENNA_FAULTS)
	touch $(ANTENNA_FAULTS)/empty.gds
	$(MAKE) --no-print-directory antenna-top ANTENNA_GDS=$(ANTENNA_FAULTS)/empty.gds \
	  ANTENNA_DIR=$(ANTENNA_FAULTS)/empty > $(ANTENNA_FAULTS)/empty.log 2>&1 \
	  && { echo "antenna: an empty layout passed"; exit 1; }; \
	  grep "^antenna: FAIL cannot run" $(ANTENNA_FAULTS)/empty.log
	PDK_ROOT=$(ANTENNA_FAULTS) $(MAKE) --no-print-directory antenna-top ANTENNA_GDS=$(ANTENNA_FAULTS)/empty.gds \
	  ANTENNA_DIR=$(ANTENNA_FAULTS)/kit \
	  > $(ANTENNA_FAULTS)/kit.log 2>&1 && { echo "antenna: a run without the kit passed"; exit 1; }; \
	  grep "^antenna: FAIL cannot run" $(ANTENNA_FAULTS)/kit.log
	$(PYTHON_EXE) tests/cases/pin_diode_fault.py --gds $(ANTENNA_GDS) --top-def $(TOP)/final/cru.def \
	  --partition-def $(PARTITION)/final/cru_partition.def --partition $(ANTENNA_FAULT_PARTITION) \
	  --out $(ANTENNA_FAULTS)/cru.gds
	$(MAKE) --no-print-directory antenna-top ANTENNA_GDS=$(ANTENNA_FAULTS)/cru.gds ANTENNA_DIR=$(ANTENNA_FAULTS)/diodes \
	  > $(ANTENNA_FAULTS)/diodes.log 2>&1 && { echo "antenna: missing pin diodes not found"; exit 1; }; \
	  grep "^antenna: \(markers\|worst\|[0-9]* markers\)" $(ANTENNA_FAULTS)/diodes.log; \
	  grep -q "^antenna: markers .* in $(ANTENNA_FAULT_PARTITION): " $(ANTENNA_FAULTS)/diodes.log \
	  || { echo "antenna: no marker in $(ANTENNA_FAULT_PARTITION)"; exit 1; }
