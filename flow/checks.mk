include tools/equivalence.mk
include tools/simulation.mk

.PHONY: ci signoff-ci-partition signoff-ci-top early-partition early-top equiv-partition equiv-top \
  scan-partition scan-top xcheck-partition xcheck-top reset-phase merge-stamps enables-rtl enables-partition enables-top \
  test-netlist-checks test-spare-checks flat-top

SIGNOFF = signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CI_OUT := build/signoff/ci
# The testbench passes and the RTL is frozen, so mutants and coverage run
# in CI as well.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# NETLISTS
# The checks below read the placed netlists until a level is routed. Each
# level's CHECK_NETLIST names another.
$(PARTITION)/place.v: $(PARTITION)/place.def
	ODB_FILE=$(PROJECT)/$(PARTITION_RESULTS)/3_place.odb VERILOG_FILE=$(PROJECT)/$@ \
	  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(TOP)/place.v: $(TOP)/place.def
	ODB_FILE=$(abspath $(TOP_RESULTS))/3_place.odb VERILOG_FILE=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(PARTITION)/final/cru_partition.v: $(PARTITION)/final/cru_partition.gds ;

PARTITION_CHECK_NETLIST ?= $(PARTITION)/place.v
PARTITION_FINAL_NETLIST ?= $(PARTITION)/final/cru_partition.v
TOP_CHECK_NETLIST ?= $(TOP)/place.v

# SIGN-OFF IN CI
signoff-ci-partition:
	mkdir -p $(SIGNOFF_CI_OUT)
	$(SIGNOFF) run signoff/cru_partition.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_CI_OUT)/cru_partition > $(SIGNOFF_CI_OUT)/cru_partition.log 2>&1; \
	  status=$$?; tail -25 $(SIGNOFF_CI_OUT)/cru_partition.log; exit $$status

signoff-ci-top:
	mkdir -p $(SIGNOFF_CI_OUT)
	$(SIGNOFF) run signoff/cru.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_CI_OUT)/cru > $(SIGNOFF_CI_OUT)/cru.log 2>&1; \
	  status=$$?; tail -25 $(SIGNOFF_CI_OUT)/cru.log; exit $$status

# Constraints and taps of each placed level, before routing.
early-partition: $(PARTITION)/place.def
	mkdir -p $(SIGNOFF_CI_OUT)
	$(SIGNOFF) run signoff/cru_partition.toml --early $(PARTITION)/place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_CI_OUT)/cru_partition.early > $(SIGNOFF_CI_OUT)/cru_partition.early.log 2>&1; \
	  status=$$?; tail -25 $(SIGNOFF_CI_OUT)/cru_partition.early.log; exit $$status

early-top: $(TOP)/place.def
	mkdir -p $(SIGNOFF_CI_OUT)
	$(SIGNOFF) run signoff/cru.toml --early $(TOP)/place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_CI_OUT)/cru.early > $(SIGNOFF_CI_OUT)/cru.early.log 2>&1; \
	  status=$$?; tail -25 $(SIGNOFF_CI_OUT)/cru.early.log; exit $$status

# EQUIVALENCE
# Scan is stitched after placement, so scan_en is held low and the scan
# outputs are left out of both designs. test_mode is static and low in
# mission mode, and is held low as well: left free, the merge's reset
# (rst_core_n & (accept_enable | test_mode), then the synchronizer's test
# bypass) is logic that cancels ahead of a clear, which the checker refuses.
PARTITION_EQUIV_DIR ?= $(PARTITION)/equiv
PARTITION_EQUIV_HOLD := scan_en: 0$(comma) test_mode: 0
equiv-partition: $(PARTITION_CHECK_NETLIST) $(PARTITION)/synth/cru_partition.v
	$(call run_equivalence,$(PARTITION_EQUIV_DIR),cru_partition,$(PARTITION_SOURCES),$(PARTITION_CHECK_NETLIST),$(SYNTH_LIBS),clk_core,$(PARTITION_EQUIV_HOLD),scan_out,$(PARTITION)/synth/stages,)

# The top's synthesized netlist, with the partitions compared at their pins.
TOP_EQUIV_NETLIST ?= $(TOP)/synth/cru.v
equiv-top: $(TOP_EQUIV_NETLIST)
	$(call run_equivalence,$(TOP)/equiv,cru,$(TOP_SOURCES),$(TOP_EQUIV_NETLIST),$(firstword $(SYNTH_LIBS)),clk_core clk_link,,,$(TOP)/synth/stages,cru_partition)

# SCAN SHIFT
# Every chain shifts a random pattern with scan_en and test_mode high. The
# lengths come from the stitching reports of the flow.
PARTITION_STITCH_LOG = $(PARTITION_LOGS)/3_1_place_gp_skip_io.log
TOP_STITCH_LOG = $(TOP_LOGS)/3_1_place_gp_skip_io.log
PARTITION_SCAN_DIR ?= $(PARTITION)/scan
scan-partition: $(PARTITION_CHECK_NETLIST)
	mkdir -p $(PARTITION_SCAN_DIR)
	tclsh tests/scan/chain_lengths.tcl $(PARTITION_SCAN_DIR)/lengths.args $(PARTITION_STITCH_LOG) $(PARTITION_CHECK_NETLIST)
	$(call run_netlist_simulation,$(PARTITION_SCAN_DIR),cru_partition_scan_tb,rtl/cru_pkg.sv \
	  tests/scan/cru_partition_scan_tb.sv $(PARTITION_CHECK_NETLIST),-f $(PARTITION_SCAN_DIR)/lengths.args,scan)

scan-top: $(TOP_CHECK_NETLIST) $(PARTITION_FINAL_NETLIST)
	mkdir -p $(TOP)/scan
	tclsh tests/scan/chain_lengths.tcl $(TOP)/scan/lengths.args $(PARTITION_STITCH_LOG) $(PARTITION_FINAL_NETLIST) \
	  $(TOP_STITCH_LOG) $(TOP_CHECK_NETLIST)
	$(call run_netlist_simulation,$(TOP)/scan,cru_scan_tb,rtl/cru_pkg.sv tests/scan/cru_scan_tb.sv \
	  $(TOP_CHECK_NETLIST) $(PARTITION_FINAL_NETLIST),-f $(TOP)/scan/lengths.args,scan)

# RESET FROM X
# Four-state runs from an unknown start through the resets at their minimum
# length. No control output may be unknown after them.
PARTITION_XCHECK_DIR ?= $(PARTITION)/xcheck
xcheck-partition: $(PARTITION_FINAL_NETLIST)
	$(call run_netlist_simulation,$(PARTITION_XCHECK_DIR),cru_partition_xcheck_tb,rtl/cru_pkg.sv \
	  tests/xcheck/cru_partition_xcheck_tb.sv $(PARTITION_FINAL_NETLIST),,xcheck)

xcheck-top: $(TOP_CHECK_NETLIST) $(PARTITION_FINAL_NETLIST)
	$(call run_netlist_simulation,$(TOP)/xcheck,cru_xcheck_tb,rtl/cru_pkg.sv tests/xcheck/cru_xcheck_tb.sv \
	  $(TOP_CHECK_NETLIST) $(PARTITION_FINAL_NETLIST),,xcheck)

# RESET PHASE
# Each reset alone in mid-traffic, its pin unknown for 1 ns either side of an
# edge of the other domain's logic, in four states on the RTL. The cases are
# a link reset at a stalled readout, at a command pop and while a hit bus
# transfers, and a core reset while a frame streams, while a calibration load
# is written and while one streams on the command port. Seed 1 resolves the
# synchronizers so that the streamed load is lost as a whole, and seed 19 so
# that it is applied after the reset.
# RESET_PHASE_RTL may name another copy of the RTL.
RESET_PHASE_RTL ?= rtl
RESET_PHASE_DIR ?= build/reset_phase
RESET_PHASE_SEEDS ?= 1 19

define reset_phase_run
$(call run_rtl_simulation,$(RESET_PHASE_DIR)/seed_$(1),cru_reset_phase_tb,$(RESET_PHASE_RTL)/cru_pkg.sv \
  $(filter-out %/cru_pkg.sv,$(wildcard $(RESET_PHASE_RTL)/*.sv)) tests/xcheck/cru_reset_phase_tb.sv,+seed=$(1),reset-phase)

endef

reset-phase:
	$(foreach seed,$(RESET_PHASE_SEEDS),$(call reset_phase_run,$(seed)))

# MERGE STAMPS
# Directed runs on one partition for the stored stamps of the merge and the
# frame of a stale hit, with gaps swept across the 12-bit wrap.
merge-stamps:
	$(call run_rtl_simulation,build/merge_stamps,cru_merge_stamps_tb,$(PARTITION_SOURCES) \
	  tests/cases/cru_merge_stamps_tb.sv,,merge_stamps)

# CLOCK GATES AND MEMORY ENABLES
# The testbench with probes bound to the kit's gate cell and SRAM macros,
# which the sign-off bench may not reach, so that the check runs on the RTL
# and on the netlists alike. The probes check every gate and memory enable in
# the idle cycles at the end of the run, and the workload's rate window
# against the releases of the merges.
ENABLE_BENCH := model/cru_model_pkg.sv tb/cru_traffic_pkg.sv tb/cru_probe_pkg.sv \
  tests/enables/cru_gate_probe.sv tests/enables/cru_memory_probe.sv tb/cru_tb.sv
ENABLE_ARGS := +test=workload +probes
TOP_OWN_SOURCES = rtl/cru_pkg.sv rtl/cru_clock_gate.sv \
  $(filter-out $(PARTITION_SOURCES),$(TOP_SOURCES))
RTL_ENABLES_DIR ?= build/enables
PARTITION_ENABLES_DIR ?= $(PARTITION)/enables
TOP_ENABLES_DIR ?= $(TOP)/enables
enables-rtl:
	$(call run_bench_simulation,$(RTL_ENABLES_DIR),rtl,$(TOP_SOURCES) $(ENABLE_BENCH),$(ENABLE_ARGS))

enables-partition: $(PARTITION_CHECK_NETLIST)
	$(call run_bench_simulation,$(PARTITION_ENABLES_DIR),partition,$(TOP_OWN_SOURCES) \
	  $(PARTITION_CHECK_NETLIST) $(ENABLE_BENCH),$(ENABLE_ARGS))

enables-top: $(TOP_CHECK_NETLIST) $(PARTITION_FINAL_NETLIST)
	$(call run_bench_simulation,$(TOP_ENABLES_DIR),top,rtl/cru_pkg.sv $(TOP_CHECK_NETLIST) \
	  $(PARTITION_FINAL_NETLIST) $(ENABLE_BENCH),$(ENABLE_ARGS))

# FAULTS
# Each netlist check must fail on a copy of the partition's netlist that
# carries a fault of its kind: a chain cut, a chain one flop short, a
# register that the reset misses and a memory enable held high.
NETLIST_FAULTS := $(PARTITION)/netlist_faults
test-netlist-checks: $(PARTITION)/place.v $(PARTITION_FINAL_NETLIST) $(PARTITION)/synth/cru_partition.v
	rm -rf $(NETLIST_FAULTS)
	mkdir -p $(NETLIST_FAULTS)
	for fault in tie bypass; do \
	  tclsh tests/cases/cut_scan_chain.tcl $$fault $(PARTITION)/place.v $(NETLIST_FAULTS)/$$fault.v || exit 1; \
	  $(MAKE) --no-print-directory scan-partition PARTITION_CHECK_NETLIST=$(NETLIST_FAULTS)/$$fault.v \
	    PARTITION_SCAN_DIR=$(NETLIST_FAULTS)/scan_$$fault > $(NETLIST_FAULTS)/scan_$$fault.log 2>&1 \
	    && { echo "scan: $$fault not found"; exit 1; }; \
	  grep -m 2 "^scan: chain [0-9]* shift" $(NETLIST_FAULTS)/scan_$$fault.log || { echo "scan: $$fault not found"; exit 1; }; \
	done
	tclsh tests/cases/cut_reset.tcl $(PARTITION_FINAL_NETLIST) $(NETLIST_FAULTS)/reset.v readout_valid
	$(MAKE) --no-print-directory xcheck-partition PARTITION_FINAL_NETLIST=$(NETLIST_FAULTS)/reset.v \
	  PARTITION_XCHECK_DIR=$(NETLIST_FAULTS)/xcheck > $(NETLIST_FAULTS)/xcheck.log 2>&1 \
	  && { echo "xcheck: reset fault not found"; exit 1; }; \
	  grep -m 2 "^xcheck: at" $(NETLIST_FAULTS)/xcheck.log || { echo "xcheck: reset fault not found"; exit 1; }
	tclsh tests/cases/cut_reset.tcl $(PARTITION)/place.v $(NETLIST_FAULTS)/reset_place.v readout_valid
	$(MAKE) --no-print-directory equiv-partition PARTITION_CHECK_NETLIST=$(NETLIST_FAULTS)/reset_place.v \
	  PARTITION_EQUIV_DIR=$(NETLIST_FAULTS)/equiv > $(NETLIST_FAULTS)/equiv.log 2>&1 \
	  && { echo "equivalence: reset fault not found"; exit 1; }; \
	  grep "^equivalence: .* exit 1$$" $(NETLIST_FAULTS)/equiv.log || { echo "equivalence: reset fault not found"; exit 1; }
	tclsh tests/cases/tie_memory_enable.tcl $(PARTITION_FINAL_NETLIST) $(NETLIST_FAULTS)/enable.v \
	  RM_IHPSG13_1P_512x32_c2_bm_bist
	$(MAKE) --no-print-directory enables-partition PARTITION_CHECK_NETLIST=$(NETLIST_FAULTS)/enable.v \
	  PARTITION_ENABLES_DIR=$(NETLIST_FAULTS)/enables > $(NETLIST_FAULTS)/enables.log 2>&1 \
	  && { echo "enables: held memory enable not found"; exit 1; }; \
	  grep -m 2 "enables high that must be low" $(NETLIST_FAULTS)/enables.log \
	  || { echo "enables: held memory enable not found"; exit 1; }

# SPARES
# The spare check must fail on the partition's final layout with the group
# nearest the merge taken out (on its reach) and with one spare taken out of
# the netlist (on its count).
SPARE_FAULTS := $(PARTITION)/spare_faults
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
test-spare-checks: $(PARTITION)/final/cru_partition.gds
	rm -rf $(SPARE_FAULTS)
	for fault in group:reach cell:netlist; do \
	  case=$${fault%%:*}; item=$${fault##*:}; \
	  tclsh tests/cases/drop_spares.tcl $$case $(PARTITION_REPORTS)/spares.rpt $(PARTITION)/final/cru_partition.def \
	    $(PARTITION)/final/cru_partition.v $(SPARE_FAULTS)/$$case || exit 1; \
	  tclsh scripts/check_spares.tcl $(SPARE_FAULTS)/$$case/spares.rpt $(SPARE_FAULTS)/$$case/cru_partition.def \
	    $(SPARE_FAULTS)/$$case/cru_partition.v $(SPARE_LEF) > $(SPARE_FAULTS)/$$case.log \
	    && { echo "spares: $$case fault not found"; exit 1; }; \
	  grep "^spares: FAIL $$item:" $(SPARE_FAULTS)/$$case.log || { echo "spares: $$case fault not found"; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
# The partition is placed and checked first (ci-partition). The top is placed
# on the partition's views, so CI takes the partition through routing as well.
ci: signoff-ci-partition signoff-ci-top equiv-partition scan-partition early-partition equiv-top early-top \
  enables-rtl enables-partition

# FLAT TIMING
# Both levels' routed netlists as sign-off exported them, with sign-off's
# parasitics of each level, every partition copy by its instance path. Each
# mode runs in a session of its own. Any negative slack fails the check.
FLAT_TOP_RUN ?= build/signoff/cru_timing
FLAT_PARTITION_RUN ?= build/signoff/cru_partition_timing
FLAT_SPEF = $(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

# The first argument is the report's folder, the second and third the top's
# and the partition's netlist, the fourth to seventh the top's and the
# partition's parasitics at the slow and fast corners, and the eighth the
# thread count.
define flat_timing
mkdir -p $(1)
for mode in func shift; do \
  env FLAT_MODE=$$mode FLAT_SDC=$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) FLAT_TOP_NETLIST=$(strip $(2)) FLAT_PARTITION_NETLIST=$(strip $(3)) \
    FLAT_TOP_SPEF_SLOW=$(strip $(4)) FLAT_TOP_SPEF_FAST=$(strip $(5)) FLAT_PARTITION_SPEF_SLOW=$(strip $(6)) FLAT_PARTITION_SPEF_FAST=$(strip $(7)) \
    $(LAYOUT_TOOL) -exit -threads $(strip $(8)) scripts/flat_timing.tcl > $(1)/$$mode.log 2>&1 \
    || { tail -20 $(1)/$$mode.log; exit 1; }; \
done
grep -h "^flat:" $(1)/func.log $(1)/shift.log > $(1)/summary.txt; cat $(1)/summary.txt
endef

flat-top:
	$(call flat_timing,$(TOP)/flat,$(FLAT_TOP_RUN)/layout/final.v,$(FLAT_PARTITION_RUN)/layout/final.v,\
	  $(call FLAT_SPEF,$(FLAT_TOP_RUN),slow),$(call FLAT_SPEF,$(FLAT_TOP_RUN),fast),\
	  $(call FLAT_SPEF,$(FLAT_PARTITION_RUN),slow),$(call FLAT_SPEF,$(FLAT_PARTITION_RUN),fast),$(LAYOUT_THREADS))
	test $$(grep -c "^flat: .* tns " $(TOP)/flat/summary.txt) -eq 6
	! grep -q "^flat: .* -[0-9.]* ns" $(TOP)/flat/summary.txt
	! grep "^flat: .* none$$" $(TOP)/flat/summary.txt
