TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = ohp_top
export DESIGN_NICKNAME = ohp_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ohp_top/ohp_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE ?= $(TOP_FLOW_DIR)/flow.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)

# partition views from the placed partition, and the SRAM
PORT_VIEWS ?= $(PROJECT_DIR)/build/ohp_port/abstract
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_VIEWS)/ohp_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_VIEWS)/ohp_port_slow.lib
# the kit's SRAM has no layout, so its cell stays empty in the merged GDS
PORT_GDS ?= $(PROJECT_DIR)/build/ohp_port/results/asap7/ohp_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/ohp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/ohp_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/ohp_port_typical.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/wire_rc.tcl

# die and core
include $(COMMON_FLOW_DIR)/geometry.mk
TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(TOP_ASPECT) * $(TOP_WIDTH) }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(TOP_WIDTH) - $(TOP_CORE_MARGIN), $(TOP_HEIGHT) - $(TOP_CORE_MARGIN) }')

export PORT_NOTCH_AREA = $(NOTCH_LLX) $(NOTCH_LLY) $(NOTCH_URX) $(NOTCH_URY)
export KEEPOUT_AREA := $(shell awk 'BEGIN { \
  x = $(KEEPOUT_X_SHARE) * $(TOP_WIDTH); y = $(TOP_HEIGHT) / 2; h = $(KEEPOUT_SIZE) / 2; \
  printf "%.3f %.3f %.3f %.3f", x - h, y - h, x + h, y + h }')

# partition column, P0 and P1 upright below the middle row and P2 and P3 mirrored above it
# The middle channel and the two notches beside it hold the keep-out with about 1 um to spare.
# Every channel is as wide as allowed, because the partitions close M1 to M6 over themselves and
# all wiring between the west strip and the east region runs through the channels.
PORT_CHANNEL_MIDDLE := 12
# The outer channels stand 50 nm inside the limit, because the partitions then move by up to
# 30 nm onto the top's tracks.
PORT_CHANNEL := 11.95
export PORT_X := $(WEST_STRIP)
export PORT_WIDTH PORT_HEIGHT
export PORT_ROWS := $(shell awk 'BEGIN { \
  middle = $(TOP_HEIGHT) / 2; h = $(PORT_HEIGHT); c = $(PORT_CHANNEL); m = $(PORT_CHANNEL_MIDDLE) / 2; \
  printf "%.3f %.3f %.3f %.3f", middle - m - 2 * h - c, middle - m - h, middle + m, middle + m + h + c }')
export PORT_ORIENTATIONS := R0 R0 MX MX

# four SRAMs in a row beside each partition, centred on it, with equal gaps across the east region
export SRAM_WIDTH := 16.72
SRAM_HEIGHT := 42
export SRAM_COLUMNS := $(shell awk 'BEGIN { \
  west = $(PORT_X) + $(PORT_WIDTH); gap = ($(TOP_WIDTH) - west - 4 * $(SRAM_WIDTH)) / 5; \
  for (i = 0; i < 4; i++) printf "%.3f ", west + gap + i * ($(SRAM_WIDTH) + gap) }')
export SRAM_ROWS := $(shell awk 'BEGIN { \
  split("$(PORT_ROWS)", rows, " "); \
  for (i = 1; i <= 4; i++) printf "%.3f ", rows[i] + ($(PORT_HEIGHT) - $(SRAM_HEIGHT)) / 2 }')

export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(COMMON_FLOW_DIR)/scan_insert.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
# The rip-up still gained at its 30th round, the flow's default, so it runs the router's own 50.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# placement, with the chains stitched after global placement
# The output registers stand beside their pins, so the placement hook buffers only the ports that
# meet other cells.
export DONT_BUFFER_PORTS = 1
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
# The chain outputs drive the south pins over long wires, and their drivers keep their size
# against repair, so they are as strong as the partition's.
export SCAN_OUTPUT_CELL = BUFx6f_ASAP7_75t_L
export SCAN_INPUT_CELL = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_CELL = BUFx4f_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl
export LONG_NET_SPAN = 60
export LONG_NET_LAYERS = M5-M7
# spare cells for metal-only changes, a group of five for each 1/SPARE_SHARE logic cells
# The trees, repair and hold buffers add about 70% to the top's cells after the spares go in
# (runs/008: 32,429 synthesized, 55,515 routed), so its share is larger for about 1% at the end.
export SPARE_SHARE = 0.017
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
# Placement leaves the netlist alone while the cells still move, because buffers that it adds
# early stay on nets that end short, and repair buffers each net once its cells stand.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# partial blockages over the macro pin fields of the east region, in percent of the area
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/pin_fields.tcl
export PIN_STRIP_DENSITY = 30
export PIN_GAP_DENSITY = 40
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pin_fields_release.tcl
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# clock tree with the SRAMs on the register tree, repaired against the propagated clocks afterwards
# The skew is bounded, because every register on a port path has to stand within 25 ps of its
# clock's mean arrival and the tree builder would otherwise spend skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# each mode's own constraints at SS and FF, repaired together on the routed layout, with margins
# for the difference between the router's extraction and sign-off's (runs/009)
export ECO_MODES = func_400g func_4x100g scan_shift
export ECO_SETUP_MARGIN = 6
export ECO_HOLD_MARGIN = 4
# more hold on the chain ports and the inputs timed in shift, since their budget rests on the pick of a
# reference register
export ECO_PORT_MARGINS = $(TOP_FLOW_DIR)/eco_port_margins.tcl

export NUM_CORES = 8
