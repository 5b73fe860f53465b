XTE_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export XTE_ROOT ?= $(abspath $(XTE_TOP_DIR)/../..)
export XTE_TILE_VIEWS ?= $(XTE_ROOT)/build/flow_tile/views

# DESIGN
export DESIGN_NAME = xte_top
export DESIGN_NICKNAME = xte_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(XTE_ROOT)/rtl/*.v))
export SDC_FILE = $(XTE_TOP_DIR)/xte_top_flow.sdc
export XTE_SDC = $(SDC_FILE)

# MACROS
# The tile is hardened on its own and enters as its abstract. The SRAM views
# are typical only and serve both corners.
export SYNTH_BLACKBOXES = xte_tile
XTE_SRAMS = fakeram_256x128 fakeram7_64x256 fakeram7_256x32
XTE_SRAM_LIBS = $(foreach sram,$(XTE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(XTE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(XTE_TILE_VIEWS)/xte_tile.lef
export ADDITIONAL_LIBS = $(XTE_SRAM_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(XTE_SRAM_LIBS) $(XTE_TILE_VIEWS)/xte_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(XTE_SRAM_LIBS) $(XTE_TILE_VIEWS)/xte_tile_fast.lib
export XTE_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(XTE_SRAM_LIBS) $(XTE_TILE_VIEWS)/xte_tile_typical.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(XTE_TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(XTE_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(XTE_TOP_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(XTE_TOP_DIR)/macros.tcl
# Rows stop 2.6 um short of every macro, half a tile channel, so that the
# channels get neither rows nor cells.
export MACRO_ROWS_HALO_X = 2.6
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(XTE_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(XTE_TOP_DIR)/bumps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(XTE_TOP_DIR)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(XTE_TOP_DIR)/fence_ports.tcl
# Global placement leaves a few of the bank write registers over the snapshot
# buffer, which the four banks pull towards. The nearest free rows can lie 40
# um away, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export PRE_DETAIL_PLACE_TCL = $(XTE_TOP_DIR)/fence_legalize.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(XTE_TOP_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XTE_TOP_DIR)/cts_repair.tcl
# BUFx12 leaves in clusters of at most 16 sinks and 25 um gave the narrowest
# spread of register arrivals in trials of the tree builder on this floorplan.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
# The top's registers are balanced to the tile pins' arrival plus this
# figure at the slow corner. Flat timing of R05 put the tiles' flops 202 ps
# after their pins at SS and 129 ps at FF, when a trunk buffer drives the
# pin (the tile's own sign-off, with its port driver, reads 242 ps). Since
# the register tree slows less than the tiles from FF to SS, 192 ps leaves
# the registers about 8 ps early at SS and 7 ps late at FF.
export XTE_TILE_CLOCK_INSERTION = 192
export XTE_SETUP_PASSES = 500
export HOLD_SLACK_MARGIN = 10
# Repair sees wire loads estimated from placement and global routes. After
# routing, data nets that repair at global route had passed read up to
# 0.48 ns of slew against 0.32 (R05), so repair aims 20% below the limit.
export SLEW_MARGIN = 20
# Detailed routing and extraction took 22 ps of setup from the global-route
# estimate in R06 (-5.9 to -27.6 ps), so repair after the tree and at global
# route aims 20 ps above zero.
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(XTE_TOP_DIR)/grt_setup.tcl

# FINISH
# The SRAMs have no layout in the kit and stay empty cells in the GDS.
export ADDITIONAL_GDS = $(XTE_TILE_VIEWS)/xte_tile.gds
export PRE_FINAL_REPORT_TCL = $(XTE_TOP_DIR)/final_setup.tcl
