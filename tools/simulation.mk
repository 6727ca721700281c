# NETLIST SIMULATION
SIM_TOOL = poppy
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach m,$(MEMORIES),$(KIT_MODELS)/sg13g2_sram/verilog/$(m).v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Runs a testbench on a netlist in four states, with the kit's cell models
# and no timing. Arguments: work folder, testbench top, sources, more
# arguments, and the word that starts the testbench's report lines. A run
# passes on exit 0 with "WORD: PASS" as its last line.
define run_netlist_simulation
mkdir -p $(1)
$(SIM_TOOL) sim -nospecify --top $(2) $(3) $(NETLIST_MODELS) $(4) > $(1)/$(2).log 2>&1 \
  || (grep "^$(5):" $(1)/$(2).log; tail -5 $(1)/$(2).log; exit 1)
grep "^$(5):" $(1)/$(2).log
tail -1 $(1)/$(2).log | grep -qx "$(5): PASS"
endef

# Runs the testbench cru_tb in four states on the RTL or on netlists, with
# the kit's cell models and no timing. Arguments: work folder, run name,
# sources and plusargs. A run passes on exit 0 with "BENCH PASS" as its last
# line.
SIM_THREADS ?= 4
define run_bench_simulation
mkdir -p $(1)
$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top cru_tb --timescale 1ns/1ps -Irtl $(3) $(NETLIST_MODELS) +period_ns=8.5 $(4) \
  > $(1)/$(2).log 2>&1 || (grep -E "^ERROR" $(1)/$(2).log; tail -5 $(1)/$(2).log; exit 1)
grep -E "^(ERROR|rate window|idle check|FIGURE)" $(1)/$(2).log
tail -1 $(1)/$(2).log | grep -qx "BENCH PASS"
endef

# Runs a testbench in four states on the RTL, with the kit's cell and SRAM
# models and no timing. Arguments: work folder, testbench top, sources, more
# arguments, and the word that starts the testbench's report lines. A run
# passes on exit 0 with "WORD: PASS" as its last line.
define run_rtl_simulation
mkdir -p $(1)
$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(2) $(3) $(NETLIST_MODELS) \
  $(4) > $(1)/$(2).log 2>&1 || (grep "^$(5):" $(1)/$(2).log; tail -5 $(1)/$(2).log; exit 1)
grep "^$(5):" $(1)/$(2).log
tail -1 $(1)/$(2).log | grep -qx "$(5): PASS"
endef
