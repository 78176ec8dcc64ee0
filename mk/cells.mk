# SLVT share and gated-flop share of the whole design

# The final databases unless told otherwise (MEASURE_STAGE=3_place, or
# MEASURE_TOP_STAGE alone)
MEASURE_STAGE ?= 6_final
MEASURE_TILE_STAGE ?= $(MEASURE_STAGE)
MEASURE_TOP_STAGE ?= $(MEASURE_STAGE)
MEASURE_RESULTS = build/flow/rgf_$(1)/results/asap7/rgf_$(1)/base/$(2)
MEASURE_TILE_DB = $(call MEASURE_RESULTS,tile,$(MEASURE_TILE_STAGE).odb)
MEASURE_TOP_DB = $(call MEASURE_RESULTS,top,$(MEASURE_TOP_STAGE).odb)
MEASURE_TILE_NETLIST = build/checks_power/netlists/rgf_tile_$(MEASURE_TILE_STAGE).v
MEASURE_TOP_NETLIST = build/checks_power/netlists/rgf_top_$(MEASURE_TOP_STAGE).v
MEASURE_WORK = build/checks_power/tile_$(MEASURE_TILE_STAGE)_top_$(MEASURE_TOP_STAGE)

# Typical Liberty of all three thresholds and the SRAM
MEASURE_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(MEASURE_LIBERTY_DIR)/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) \
	$(MEASURE_LIBERTY_DIR)/fakeram_256x128.lib

MEASURE_STA = sta -no_init -no_splash -exit
MEASURE_OPENROAD = openroad -no_init -no_splash -exit

measure_netlist = mkdir -p $(@D) && ODB=$< NETLIST=$@.part $(MEASURE_OPENROAD) checks/cells/write_netlist.tcl \
	> $@.log 2>&1 && mv $@.part $@ || (tail -5 $@.log; false)

$(MEASURE_TILE_NETLIST): $(MEASURE_TILE_DB) checks/cells/write_netlist.tcl
	$(measure_netlist)

$(MEASURE_TOP_NETLIST): $(MEASURE_TOP_DB) checks/cells/write_netlist.tcl
	$(measure_netlist)

.PHONY: cells-share cells-share-fails

cells-share: $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST)
	mkdir -p $(MEASURE_WORK)
	CELL_LIBERTY='$(MEASURE_LIBERTY)' TILE_NETLIST=$(MEASURE_TILE_NETLIST) TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  $(MEASURE_STA) checks/cells/cell_shares.tcl 2>&1 | grep -v '^Warning' | tee $(MEASURE_WORK)/cell_shares.log

# A tile with its clock gates bypassed and its cells made SLVT must fail both
# figures, while the top's own share still passes
CELLS_FAULTY = $(MEASURE_WORK)/faulty

cells-share-fails: $(MEASURE_TOP_NETLIST)
	mkdir -p $(CELLS_FAULTY)
	ODB=$(MEASURE_TILE_DB) NETLIST=$(CELLS_FAULTY)/rgf_tile.v $(MEASURE_OPENROAD) checks/cells/plant_faults.tcl | tail -1
	! CELL_LIBERTY='$(MEASURE_LIBERTY)' TILE_NETLIST=$(CELLS_FAULTY)/rgf_tile.v TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  $(MEASURE_STA) checks/cells/cell_shares.tcl > $(CELLS_FAULTY)/cell_shares.log 2>&1
	grep '^CHECK' $(CELLS_FAULTY)/cell_shares.log
	grep -q '^CHECK slvt_share .* FAIL$$' $(CELLS_FAULTY)/cell_shares.log
	grep -q '^CHECK gated_flops_tile .* FAIL$$' $(CELLS_FAULTY)/cell_shares.log
	grep -q '^CHECK gated_flops_design .* FAIL$$' $(CELLS_FAULTY)/cell_shares.log
	grep -q '^CHECK gated_flops_top .* PASS$$' $(CELLS_FAULTY)/cell_shares.log
