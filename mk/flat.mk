# Flat timing of the top, with the tiles read as modules

FLAT_OUT = build/checks_flat
FLAT_SCRIPT = python3 checks/flat/flat_timing.py

# Inputs
# Sign-off's own layout netlists and extraction by default. FLAT_FROM=orfs takes the
# flow's final netlists and its one SPEF for both corners. FLAT_FROM=placed takes both
# levels' databases before routing, with estimated wires, and with ideal clocks unless
# FLAT_VIEW_STAGE names the clock-tree stage (make flat-placed-views first).
FLAT_TILE_RUN ?= build/signoff/full-tile
FLAT_TOP_RUN ?= build/signoff/full-top
FLAT_PLACED = $(CURDIR)/$(FLAT_OUT)/placed_views

ifeq ($(FLAT_FROM),orfs)
FLAT_TILE_NETLIST = $(TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
FLAT_TILE_SPEF_SLOW = $(TILE_RESULTS)/6_final.spef
FLAT_TILE_SPEF_FAST = $(TILE_RESULTS)/6_final.spef
FLAT_TOP_SPEF_SLOW = $(TOP_RESULTS)/6_final.spef
FLAT_TOP_SPEF_FAST = $(TOP_RESULTS)/6_final.spef
else ifeq ($(FLAT_FROM),placed)
FLAT_TILE_NETLIST = $(FLAT_PLACED)/rgf_tile.v
FLAT_TOP_NETLIST = $(FLAT_PLACED)/rgf_top.v
FLAT_TILE_SPEF_SLOW = $(FLAT_PLACED)/rgf_tile_slow.spef
FLAT_TILE_SPEF_FAST = $(FLAT_PLACED)/rgf_tile_fast.spef
FLAT_TOP_SPEF_SLOW = $(FLAT_PLACED)/rgf_top_slow.spef
FLAT_TOP_SPEF_FAST = $(FLAT_PLACED)/rgf_top_fast.spef
FLAT_SIGNOFF_REPORT ?=
FLAT_OPTIONS = $(if $(filter 3_place,$(FLAT_VIEW_STAGE)),--ideal-clocks)
else
FLAT_TILE_NETLIST = $(FLAT_TILE_RUN)/layout/final.v
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
FLAT_TILE_SPEF_SLOW = $(FLAT_TILE_RUN)/parasitics/SS.spef
FLAT_TILE_SPEF_FAST = $(FLAT_TILE_RUN)/parasitics/FF.spef
FLAT_TOP_SPEF_SLOW = $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FAST = $(FLAT_TOP_RUN)/parasitics/FF.spef
endif
FLAT_SIGNOFF_REPORT ?= $(FLAT_TOP_RUN)/report.json

# The flow's cell libraries for every threshold voltage, and the SRAM's typical view
FLAT_SRAM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
flat_liberty = $(shell $(TILE_ORFS) print-$(1) | sed 's/^[A-Z_]*: //') $(FLAT_SRAM_LIBERTY)

FLAT_LIBERTY_ARGS = --slow-liberty "$(call flat_liberty,SLOW_LIB_FILES)" \
	--fast-liberty "$(call flat_liberty,FAST_LIB_FILES)"

FLAT_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
	--top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
	--tile-spef-slow $(FLAT_TILE_SPEF_SLOW) --tile-spef-fast $(FLAT_TILE_SPEF_FAST) \
	$(if $(FLAT_SIGNOFF_REPORT),--signoff-report $(FLAT_SIGNOFF_REPORT)) \
	$(FLAT_LIBERTY_ARGS) $(FLAT_OPTIONS)

.PHONY: flat-timing flat-timing-fails flat-placed-views

flat-timing:
	mkdir -p $(FLAT_OUT)
	$(FLAT_SCRIPT) $(FLAT_ARGS) --out $(FLAT_OUT)/$(or $(FLAT_FROM),signoff) 2>&1 | tee $(FLAT_OUT)/$(or $(FLAT_FROM),signoff).log

# Both bad inputs must fail for the right reason: a tile SPEF that is missing, and one
# cut after its first 200 nets, which leaves most tile drivers unannotated.
FLAT_FAILS = $(FLAT_OUT)/fails

flat-timing-fails:
	mkdir -p $(FLAT_FAILS)
	! $(FLAT_SCRIPT) $(FLAT_ARGS) --tile-spef-slow $(FLAT_FAILS)/missing.spef \
	  --out $(FLAT_FAILS)/missing > $(FLAT_FAILS)/missing.log 2>&1
	grep -q '^CHECK flat_timing unmeasured - FAIL (missing input: .*missing.spef' $(FLAT_FAILS)/missing.log
	awk '/^\*D_NET/ && ++nets > 200 { exit } { print }' $(FLAT_TILE_SPEF_SLOW) > $(FLAT_FAILS)/cut.spef
	! $(FLAT_SCRIPT) $(FLAT_ARGS) --tile-spef-slow $(FLAT_FAILS)/cut.spef --sessions func_SS \
	  --out $(FLAT_FAILS)/cut > $(FLAT_FAILS)/cut.log 2>&1
	grep -q '^CHECK flat_func_SS_unannotated_drivers [1-9][0-9]* 0 FAIL' $(FLAT_FAILS)/cut.log
	@echo "flat timing fails on both bad inputs"

# Netlists and estimated parasitics of both levels, from placement or clock tree
FLAT_VIEW_STAGE ?= 3_place

flat-placed-views:
	mkdir -p $(FLAT_PLACED)/logs
	$(TILE_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/checks/flat/placed_views.tcl RUN_LOG_NAME_STEM=tile VIEW_STAGE=$(FLAT_VIEW_STAGE) \
	  LOG_DIR=$(FLAT_PLACED)/logs VIEW_SPEF=$(FLAT_PLACED)/rgf_tile.spef VIEW_NETLIST=$(FLAT_PLACED)/rgf_tile.v
	$(TOP_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/checks/flat/placed_views.tcl RUN_LOG_NAME_STEM=top VIEW_STAGE=$(FLAT_VIEW_STAGE) \
	  LOG_DIR=$(FLAT_PLACED)/logs VIEW_SPEF=$(FLAT_PLACED)/rgf_top.spef VIEW_NETLIST=$(FLAT_PLACED)/rgf_top.v
