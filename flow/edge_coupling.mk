# EDGE COUPLING ACROSS THE PARTITION OUTLINES
# A measurement for design review R48, run by hand after make signoff: the
# grounded timing of make grounded-timing again, with each level's copy also
# carrying the other level's shapes within EDGE_REACH_UM of each partition
# outline as grounded shapes (scripts/edge_shapes.tcl). The top's copy gets
# the partition's edge wiring, fill and dummy metal at all four copies, and
# the partition's copy the top's wiring, fill and dummy metal around all four
# copies at once, the worst neighbourhood of each edge. The verdict is the
# grounded timing's: any negative slack, missing section or unread line
# fails. It reads the same build as make grounded-timing, and compares each
# net's capacitance with that run's extraction, which it needs.
.PHONY: edge-coupling edge-shapes test-edge-shapes

EDGE := build/edge_coupling
EDGE_REACH_UM := 5
EDGE_TOOL = $(LAYOUT_TOOL) -exit -no_init -threads $(GROUNDED_THREADS)

edge-shapes:
	rm -rf $(EDGE)
	mkdir -p $(EDGE)/partition_fill $(EDGE)/top_fill
	for file in $(filter-out edge_shapes.txt,$(GROUNDED_SHAPES)); do \
	  ln -s $(GROUNDED_PARTITION_FILL)/$$file $(EDGE)/partition_fill/$$file && \
	  ln -s $(GROUNDED_TOP_FILL)/$$file $(EDGE)/top_fill/$$file || exit 1; \
	done
	env EDGE_SIDE=top EDGE_REACH_UM=$(EDGE_REACH_UM) EDGE_DEF=$(GROUNDED_FROM)/top/final/cru.def \
	  EDGE_SHAPE_FILES="$(addprefix $(GROUNDED_TOP_FILL)/,$(GROUNDED_SHAPES))" \
	  EDGE_OUT=$(EDGE)/partition_fill/edge_shapes.txt EDGE_PLACEMENTS=$(EDGE)/placements.txt \
	  TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(PARTITION_VIEWS)/cru_partition.lef" \
	  $(EDGE_TOOL) scripts/edge_shapes.tcl > $(EDGE)/top_shapes.log 2>&1 || { tail -5 $(EDGE)/top_shapes.log; exit 1; }
	env EDGE_SIDE=partition EDGE_REACH_UM=$(EDGE_REACH_UM) EDGE_DEF=$(GROUNDED_FROM)/partition/final/cru_partition.def \
	  EDGE_SHAPE_FILES="$(addprefix $(GROUNDED_PARTITION_FILL)/,$(GROUNDED_SHAPES))" \
	  EDGE_OUT=$(EDGE)/top_fill/edge_shapes.txt EDGE_PLACEMENTS=$(EDGE)/placements.txt \
	  TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(GROUNDED_PARTITION_LEFS)" \
	  $(EDGE_TOOL) scripts/edge_shapes.tcl > $(EDGE)/partition_shapes.log 2>&1 || { tail -5 $(EDGE)/partition_shapes.log; exit 1; }
	grep -h "^edge shapes:" $(EDGE)/top_shapes.log $(EDGE)/partition_shapes.log

edge-coupling: edge-shapes
	$(MAKE) --no-print-directory grounded-timing GROUNDED=$(EDGE) \
	  GROUNDED_SHAPES="$(GROUNDED_SHAPES) edge_shapes.txt" \
	  GROUNDED_PARTITION_FILL=$(CURDIR)/$(EDGE)/partition_fill GROUNDED_TOP_FILL=$(CURDIR)/$(EDGE)/top_fill
	for level in cru_partition cru; do \
	  $(PYTHON_EXE) scripts/spef_cap_delta.py $$level $(GROUNDED)/$$level/parasitics/$${level}_typ.spef \
	    $(EDGE)/$$level/parasitics/$${level}_typ.spef || exit 1; \
	done > $(EDGE)/capacitance.txt
	cat $(EDGE)/capacitance.txt

# FAULTS
# The script must stop on a reach of zero and on a top without partitions.
test-edge-shapes:
	rm -rf build/edge_faults
	mkdir -p build/edge_faults
	for fault in zero:"the reach must be a positive number" none:"places no cru_partition"; do \
	  name=$${fault%%:*}; line=$${fault#*:}; \
	  case $$name in zero) reach=0 def=$(GROUNDED_FROM)/top/final/cru.def ;; \
	    none) reach=$(EDGE_REACH_UM) def=$(GROUNDED_FROM)/partition/final/cru_partition.def ;; esac; \
	  env EDGE_SIDE=top EDGE_REACH_UM=$$reach EDGE_DEF=$$def EDGE_OUT=build/edge_faults/$$name.txt \
	    EDGE_PLACEMENTS=build/edge_faults/$$name.placements TECH_LEF=$(TECH_LEF_FILE) \
	    SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(PARTITION_VIEWS)/cru_partition.lef $(GROUNDED_PARTITION_LEFS)" \
	    $(EDGE_TOOL) scripts/edge_shapes.tcl > build/edge_faults/$$name.log 2>&1 \
	    && { echo "test: edge shapes passed the $$name fault"; exit 1; }; \
	  grep -F "$$line" build/edge_faults/$$name.log || { echo "test: edge shapes failed the $$name fault for another reason"; exit 1; }; \
	done
	echo "test: edge shapes stop on a zero reach and on a top without partitions"
