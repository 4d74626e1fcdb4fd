PORT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PORT_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = ohp_port
export DESIGN_NICKNAME = ohp_port
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ohp_port/ohp_port.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE ?= $(PORT_FLOW_DIR)/flow.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/wire_rc.tcl

# floorplan
include $(COMMON_FLOW_DIR)/geometry.mk
export DIE_AREA = 0 0 $(PORT_WIDTH) $(PORT_HEIGHT)
export CORE_AREA = $(PORT_CORE_MARGIN) $(PORT_CORE_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(PORT_WIDTH) - $(PORT_CORE_MARGIN), $(PORT_HEIGHT) - $(PORT_CORE_MARGIN) }')
export NOTCH_AREA = $(NOTCH_LLX) $(NOTCH_LLY) $(NOTCH_URX) $(NOTCH_URY)

# four slice strips of equal row area from south to north, the notch taken out of the last
export SLICE_STRIPS := $(shell awk 'BEGIN { \
  m = $(PORT_CORE_MARGIN); width = $(PORT_WIDTH) - 2 * m; top = $(PORT_HEIGHT) - m; \
  notch = ($(NOTCH_URX) - $(NOTCH_LLX)) * (top - $(NOTCH_LLY)); \
  share = (width * (top - m) - notch) / 4; \
  y = m; printf "%.3f", y; \
  for (i = 0; i < 3; i++) { y += int(share / width / $(ROW_HEIGHT) + 0.5) * $(ROW_HEIGHT); printf " %.3f", y } \
  printf " %.3f", top }')

export IO_CONSTRAINTS = $(PORT_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export PRE_TAPCELL_TCL = $(COMMON_FLOW_DIR)/scan_insert.tcl
export TAPCELL_TCL = $(PORT_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl

# pins on M4 and M5 alone, because a mirrored copy moves the M4 and M6 grids by different steps
# and the top can put only one of them on its tracks
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement, with the chains stitched after global placement
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
# The chain outputs drive the top's wires to the south edge, up to 330 um from P3, and the
# functional modes bound them to one core period, so each gets a strong driver.
export SCAN_OUTPUT_CELL = BUFx6f_ASAP7_75t_L
export SCAN_INPUT_CELL = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_CELL = BUFx4f_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/strips.tcl
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/strips_release.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW_DIR)/scan_enable_tree.tcl
# spare cells for metal-only changes, a group of five for each 1/SPARE_SHARE logic cells
export SPARE_SHARE = 0.01
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
# the die area goal holds the outline, so placement repair sizes for area (runs/032)
export PLACE_AREA_RECOVERY = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.74
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# clock tree, repaired against the propagated clocks afterwards
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl

# each mode's own constraints at SS and FF, repaired together on the routed layout, with margins
# for the difference between the router's extraction and sign-off's (runs/009)
export ECO_MODES = func_400g func_4x100g scan_shift
export ECO_SETUP_MARGIN = 6
export ECO_HOLD_MARGIN = 4
# more hold on the arm inputs in shift, since their budget rests on the pick of a reference register
export ECO_PORT_MARGINS = $(PORT_FLOW_DIR)/eco_port_margins.tcl

export NUM_CORES = 8
