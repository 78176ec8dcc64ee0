# ORFS configuration of rgf_top

RGF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(RGF_ROOT)/flow/rgf_top
export COMMON_FLOW = $(RGF_ROOT)/flow/common

export DESIGN_NAME = rgf_top
export PLATFORM = asap7
export NUM_CORES = 4

# Tile views
# The tile's abstract stands in for rgf_tile, so its RTL is kept out of synthesis.
TILE_VIEWS ?= $(RGF_ROOT)/build/flow/rgf_tile/results/asap7/rgf_tile/base
TILE_LEF ?= $(TILE_VIEWS)/rgf_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/rgf_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/rgf_tile_fast.lib
TILE_GDS ?= $(TILE_VIEWS)/6_final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export VERILOG_FILES ?= $(filter-out $(RGF_ROOT)/rtl/rgf_tile%.sv,$(wildcard $(RGF_ROOT)/rtl/*.sv))
export SDC_FILE = $(TOP_FLOW)/rgf_top.sdc

# ORFS drops SDC_FILE after floorplan, so the hooks that read the constraints again get
# the path under a name of their own.
export PROJECT_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)

# Corners
# Synthesis maps at the slow corner. Later steps load both corners, with the macros'
# views in each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
# Derived from the tile outline in the floorplan document. The core stops one row short of
# the south and north die edges, because a rail cut in half by the die edge loses its vias
# and leaves the channel rows unpowered.
export DIE_AREA = 0 0 457.164 287.28
export CORE_AREA = 0 0.27 457.164 287.01
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final report, kept apart so that their changes don't rerun
# synthesis
include $(TOP_FLOW)/late_stages.mk
