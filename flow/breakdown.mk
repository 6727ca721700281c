# AREA BREAKDOWN
# The partition's cells at each stage of its layout, the repair cells by the
# net that they serve, and the cells above their smallest size with the
# slack of their worst path on sign-off's parasitics.
.PHONY: area-breakdown
BREAKDOWN := build/breakdown
BREAKDOWN_STAGES := 1_synth 2_1_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 6_final
BREAKDOWN_SPEF ?= $(SIGNOFF_OUT)/cru_partition/parasitics/slow_1p08V_125C.spef
BREAKDOWN_NETLIST ?= $(SIGNOFF_OUT)/cru_partition/layout/final.v

area-breakdown:
	rm -rf $(BREAKDOWN)
	mkdir -p $(BREAKDOWN)
	for stage in $(BREAKDOWN_STAGES); do \
	  env DUMP_DB=$(PARTITION_RESULTS)/$$stage.odb DUMP_OUT=$(BREAKDOWN)/$$stage.txt \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/dump_cells.tcl > $(BREAKDOWN)/$$stage.log 2>&1 \
	    || { tail -5 $(BREAKDOWN)/$$stage.log; exit 1; }; \
	done
	python3 scripts/area_breakdown.py --stages $(foreach s,$(BREAKDOWN_STAGES),$(s)=$(BREAKDOWN)/$(s).txt) \
	  --upsized-out $(BREAKDOWN)/upsized.txt
	env BREAKDOWN_LIBS="$(CELL_LIB_slow) $(MEMORY_LIBS_slow)" BREAKDOWN_NETLIST=$(BREAKDOWN_NETLIST) \
	  BREAKDOWN_SDC=$(PARTITION_SDC) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) BREAKDOWN_TREES=$(BREAKDOWN)/trees.txt \
	  BREAKDOWN_CELLS=$(BREAKDOWN)/upsized.txt BREAKDOWN_SLACK=$(BREAKDOWN)/slack.txt \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/breakdown_timing.tcl > $(BREAKDOWN)/trees.log 2>&1 \
	  || { grep -i error $(BREAKDOWN)/trees.log || tail -5 $(BREAKDOWN)/trees.log; exit 1; }
	python3 scripts/area_breakdown.py --stages $(foreach s,$(BREAKDOWN_STAGES),$(s)=$(BREAKDOWN)/$(s).txt) \
	  --trees $(BREAKDOWN)/trees.txt --slack $(BREAKDOWN)/slack.txt --report $(BREAKDOWN)/report.txt
	cat $(BREAKDOWN)/report.txt

# LOAD RATIOS
# Each memory output's load on the flow's placement estimate, on sign-off's
# slow extraction and on the grounded copy, and the wire loads of all other
# nets of 50 fF or more on the same three.
.PHONY: load-ratios
breakdown_caps = env CAPS_LIBS="$(CELL_LIB_slow) $(MEMORY_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) $(1) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) scripts/memory_output_caps.tcl
load-ratios:
	mkdir -p $(BREAKDOWN)
	test -s $(GROUNDED)/cru_partition/memory_outputs.txt || { echo "ratios: run make grounded-timing-partition first"; exit 1; }
	$(call breakdown_caps,CAPS_SOURCE=estimate CAPS_DB=$(PARTITION_RESULTS)/6_final.odb CAPS_SDC=$(PARTITION_RESULTS)/6_final.sdc \
	  CAPS_OUT=$(BREAKDOWN)/memory_estimate.txt CAPS_ESTIMATE_SPEF=$(BREAKDOWN)/estimate.spef) > $(BREAKDOWN)/caps_estimate.log 2>&1 \
	  || { tail -5 $(BREAKDOWN)/caps_estimate.log; exit 1; }
	$(call breakdown_caps,CAPS_SOURCE=extraction CAPS_NETLIST=$(BREAKDOWN_NETLIST) CAPS_SDC=$(PARTITION_SDC) \
	  CAPS_SPEF=$(BREAKDOWN_SPEF) CAPS_OUT=$(BREAKDOWN)/memory_extraction.txt) > $(BREAKDOWN)/caps_extraction.log 2>&1 \
	  || { tail -5 $(BREAKDOWN)/caps_extraction.log; exit 1; }
	python3 scripts/load_ratios.py --estimate-list $(BREAKDOWN)/memory_estimate.txt \
	  --extraction-list $(BREAKDOWN)/memory_extraction.txt --grounded-list $(GROUNDED)/cru_partition/memory_outputs.txt \
	  --estimate-spef $(BREAKDOWN)/estimate.spef --extraction-spef $(BREAKDOWN_SPEF) \
	  --grounded-spef $(GROUNDED)/cru_partition/parasitics/cru_partition_slow.spef | tee $(BREAKDOWN)/load_ratios.txt
