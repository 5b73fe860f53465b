XTE_TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export XTE_ROOT ?= $(abspath $(XTE_TILE_DIR)/../..)

# DESIGN
export DESIGN_NAME = xte_tile
export DESIGN_NICKNAME = xte_tile
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(XTE_ROOT)/rtl/xte_tile*.v)) $(XTE_ROOT)/rtl/xte_clock_gate.v
export SDC_FILE = $(XTE_ROOT)/constraints/xte_tile_func.sdc
export XTE_SDC = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(XTE_TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(XTE_TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(XTE_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(XTE_TILE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(XTE_TILE_DIR)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(XTE_TILE_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(XTE_ROOT)/flow/common/resize_setup.tcl
# Routed wires raised slews by up to a fifth over the placement estimate.
export SLEW_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(XTE_ROOT)/flow/common/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XTE_ROOT)/flow/common/cts_repair.tcl
# Hold is repaired to 14 ps, so that 10 ps are left for flat timing at the top
# after the 3 ps that detailed routing took (R04 signed off at +6.3 ps with a
# margin of 9, and hold inside a tile reads 4 to 6 ps worse in flat timing). Setup keeps 10 ps, because
# detailed routing took 4 to 14 ps from the global-route estimate.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(XTE_ROOT)/flow/common/grt_setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
