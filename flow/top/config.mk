export DESIGN_NAME = cru
export DESIGN_NICKNAME = cru
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(CURDIR)
TOP_SCRIPTS = $(PROJECT_DIR)/flow/top
COMMON_SCRIPTS = $(PROJECT_DIR)/flow/common
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/partition/views

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/top/synth/cru.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cru.sdc
export TOP_SDC = $(SDC_FILE)
export MODE = flow

# PARTITION VIEWS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/cru_partition.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/cru_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/cru_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_VIEWS)/cru_partition_typ.lib

# FLOORPLAN
# The die is as wide as the matrix. Its height is the partition's, read from
# its LEF, with a strip of rows above and below. The core stands four tracks
# in from the sides and one row in from the top and bottom, so that no rail
# or strap reaches the die's edge. The rows stop 4.2 um short of the
# partitions, so that the TopMetal1 straps of the strips reach the last rail
# with their vias and stay clear of the partition.
export DIE_WIDTH = 3520
export ROW_HEIGHT = 3.78
# The top strip took six rows more once the shared buses got their 12-entry
# buffers (16,400 cells). At 38 rows the diodes at the partitions' top pins
# could only be legalized by pushing a flop 2 mm into the centre channel.
export TOP_STRIP_ROWS = 44
export BOTTOM_STRIP_ROWS = 30
export PARTITION_ROW_GAP = 4.2
export PARTITION_HEIGHT := $(shell awk '/^ *SIZE / { print $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export PARTITION_Y := $(shell awk 'BEGIN { printf "%.2f", ($(BOTTOM_STRIP_ROWS) + 1) * $(ROW_HEIGHT) + $(PARTITION_ROW_GAP) }')
CORE_TOP := $(shell awk 'BEGIN { rows = ($(PARTITION_Y) + $(PARTITION_HEIGHT) + $(PARTITION_ROW_GAP)) / $(ROW_HEIGHT); \
  whole = int(rows); if (whole < rows) whole++; printf "%.2f", (whole + $(TOP_STRIP_ROWS)) * $(ROW_HEIGHT) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_TOP) + $(ROW_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.92 $(ROW_HEIGHT) $(shell awk 'BEGIN { print $(DIE_WIDTH) - 1.92 }') $(CORE_TOP)
export MAKE_TRACKS = $(COMMON_SCRIPTS)/tracks.tcl
export RESERVED_TRACK_PHASE = 2
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl

# PARTITIONS
export PARTITION_X0 = 15.36
export PARTITION_PITCH = 879.36
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/partitions.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/rows.tcl

# STRIPS
# Cells are held to a strip by their instance path. The hit registers and the
# frame control's port and partition registers go to the top strip; the
# command, configuration, readout and reset logic to the bottom strip, in its
# middle 2000 um near the serializer pins. The cells on each partition's own
# bottom-edge nets are held under its pin field, within the margin of it.
export TOP_STRIP_CELLS = g_bus* u_frame_control.shutter_open* u_frame_control.shutter_last* \
  u_frame_control.time_sampled* u_frame_control.partition_frame_*
export BOTTOM_STRIP_CELLS = u_*
export BOTTOM_STRIP_WIDTH = 2000
export PORT_REGION_MARGIN = 60

# POWER
include $(PROJECT_DIR)/flow/common/topmetal2_straps.mk
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/post_pdn.tcl

# PLACEMENT
export SCAN_CORE_CHAINS = 16 17 18
export SCAN_LINK_CHAINS = 19
export SCAN_NO_CHAIN_END = *stage1*
export SPARE_REACH = 100
export SPARE_CLOCKS = clk_core clk_link
export SPARE_SCAN_DELAY = 1
export PLACE_DENSITY = 0.55
# Timing-driven placement adds buffers that join no strip group, and the
# placer then keeps them in the channels. Repair after placement does that work.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/release_strips.tcl
export PRE_RESIZE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/place_repair.tcl
export TIE_REACH = 45
# The platform's tie cells, under names that the placement stage keeps.
export TIE_HIGH = $(TIEHI_CELL_AND_PORT)
export TIE_LOW = $(TIELO_CELL_AND_PORT)

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(TOP_SCRIPTS)/route_layers.tcl
export TOP_METAL3_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_SCRIPTS)/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/post_drt.tcl

# FILL AND STREAM
# Plain fill cells only: the kit's decap cells break rule M1.b. The
# partition's layout already holds the memories' layouts.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_DENSITY_FILL_TCL = $(COMMON_SCRIPTS)/metal_fill.tcl
export METAL_FILL_FILE = $(PROJECT_DIR)/build/top/fill/metal_fill.txt
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/partition/final/cru_partition.gds
