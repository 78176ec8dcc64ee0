# Filter tile, OpenROAD-flow-scripts settings

export TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_FLOW = $(TILE_ROOT)/flow/rgf_tile
export COMMON_FLOW = $(TILE_ROOT)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = rgf_tile
export DESIGN_NICKNAME = rgf_tile
export VERILOG_FILES = $(sort $(wildcard $(TILE_ROOT)/rtl/rgf_tile*.sv)) \
                       $(TILE_ROOT)/rtl/rgf_clock_gate.sv
export SDC_FILE = $(TILE_FLOW)/rgf_tile.sdc

# ORFS drops SDC_FILE after floorplan, so the hooks that read the
# constraints again get the path under a name of their own.
export PROJECT_SDC = $(SDC_FILE)

# Synthesis
# The first threshold voltage named also gives the flops and clock buffers.
# SLVT stays near 20% of the cells here, against a limit of 32%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export DIE_AREA = 0 0 46.656 93.42
export CORE_AREA = 1.08 1.08 45.576 92.34
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree and routing, kept apart so that their changes don't rerun synthesis
include $(TILE_FLOW)/late_stages.mk
