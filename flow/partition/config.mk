export DESIGN_NAME = cru_partition
export DESIGN_NICKNAME = cru_partition
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(CURDIR)
PARTITION_SCRIPTS = $(PROJECT_DIR)/flow/partition
COMMON_SCRIPTS = $(PROJECT_DIR)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/partition/synth/cru_partition.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cru_partition.sdc
export PARTITION_SDC = $(SDC_FILE)
export MODE = flow

# MEMORIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# The height of 506 rows gives 48% utilization of the rows outside the macro
# halos. The core stands four tracks in from the sides and one row in from the
# top and bottom, so that no rail or strap of the block reaches its edge.
export DIE_AREA = 0 0 850.08 1912.68
export CORE_AREA = 1.92 3.78 848.16 1908.90
export MAKE_TRACKS = $(COMMON_SCRIPTS)/tracks.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export BANK_CHANNEL = 120
export BANK_GAP = 40
export BOTTOM_STRIP = 100
export TOP_STRIP = 266
export RESERVED_TRACK_PHASE = 2
export POST_FLOORPLAN_TCL = $(PARTITION_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(PARTITION_SCRIPTS)/rows.tcl
export PDN_TCL = $(PARTITION_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_SCRIPTS)/post_pdn.tcl

# PLACEMENT
export SCAN_CHAINS = 4
export SCAN_NO_CHAIN_END = *stage1*
export SPARE_REACH = 100
export SPARE_CLOCKS = clk_core
# The spare flops' scan paths meet hold here without delay cells, whose
# 1,600 um2 would take the utilization to 48.8%.
export SPARE_SCAN_DELAY = 0
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export PRE_RESIZE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_SCRIPTS)/keep_spare_flops.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_SCRIPTS)/share_ties.tcl
export TIE_REACH = 45
# The platform's tie cells, under names that the placement stage keeps.
export TIE_HIGH = $(TIEHI_CELL_AND_PORT)
export TIE_LOW = $(TIELO_CELL_AND_PORT)

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(PARTITION_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
# The memories lead the registers by 1.00 ns (0.85 to 1.15 ns). The branch is
# balanced on placement estimates, which read the lead about 0.05 ns longer
# than extraction after routing, so it aims that much further.
export SRAM_CLOCK_SKEW = 1.05
export HOLD_SLACK_MARGIN = 0.1
# Sign-off read the hit bus into the merge 0.19 ns worse than the flow's own
# extraction, so the repairs aim for 0.2 ns of setup slack.
export SETUP_SLACK_MARGIN = 0.2
# The repair keeps 23% of each load limit in hand, because the memory
# outputs' grounded loads are up to 1.30 times the placement estimate
# (64 / 1.30 = 49.2 fF). Other nets' wire loads reach 1.82 times the
# estimate, so the floorplan gives the cells a design limit of
# 0.3 pF x 0.55 / 0.77, which keeps 45% of their 300 fF in hand.
export CAP_MARGIN = 23
export FLOW_CELL_CAP_LIMIT = 0.214

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(COMMON_SCRIPTS)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_SCRIPTS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_SCRIPTS)/post_grt.tcl
# The recovery keeps the repair's 0.2 ns and the 0.29 ns that a recovered
# path lost from the global routes (+0.413 ns) to the grounded copy
# (+0.128 ns) in the first trial. Its slews keep the same share as the
# cells' loads, since a slew follows its load.
export RECOVERY_SETUP_BOUND = 0.49
export RECOVERY_SLEW_MARGIN = 45
export PRE_DETAIL_ROUTE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(PARTITION_SCRIPTS)/clock_repair.tcl

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_DENSITY_FILL_TCL = $(COMMON_SCRIPTS)/metal_fill.tcl
export METAL_FILL_FILE = $(PROJECT_DIR)/build/partition/fill/metal_fill.txt
