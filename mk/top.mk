# Top flow

TOP_WORK = $(CURDIR)/build/flow/rgf_top
TOP_VARIANT = base
TOP_RESULTS = $(TOP_WORK)/results/asap7/rgf_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rgf_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/rgf_top/$(TOP_VARIANT)
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/rgf_top/config.mk

# Both levels map to the same cells
TOP_DONT_USE = $(TILE_DONT_USE)

# Tile views
# CI builds the top on the placed tile's views, every other goal on the routed
# tile's, which the top's sign-off reads.
ifneq ($(filter ci ci-summary,$(or $(MAKECMDGOALS),ci)),)
TILE_VIEWS_FROM ?= placed
endif
TILE_VIEWS_FROM ?= routed
ifeq ($(TILE_VIEWS_FROM),placed)
TOP_TILE_VIEWS = $(TILE_PLACED_VIEWS)
TOP_TILE_VIEW_STAMP = $(TILE_ABSTRACT_STAMP)
else
TOP_TILE_VIEWS = $(TILE_RESULTS)
TOP_TILE_VIEW_STAMP = $(TILE_VIEW_STAMP)
endif

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TILE_VIEWS=$(TOP_TILE_VIEWS)

# Stage inputs
# As for the tile, a stage's stamp is named by a hash of its inputs and of the
# stage before. The tile's views enter the top's synthesis by the name of their
# stamp, which is a hash of everything they are built from. Hashed by content,
# they were read before a fresh build had written them, and the top's stamps
# changed name once the views existed.
TOP_RTL = $(filter-out rtl/rgf_tile%.sv,$(wildcard rtl/*.sv))
TOP_SYNTH_INPUTS = $(TOP_CONFIG) flow/rgf_top/rgf_top.sdc $(sort $(TOP_RTL))
TOP_FLOORPLAN_INPUTS = flow/rgf_top/macros.tcl flow/rgf_top/pdn.tcl \
	flow/common/scan_replace.tcl
TOP_PLACE_INPUTS = flow/rgf_top/pins.tcl flow/rgf_top/post_global_place.tcl \
	flow/rgf_top/scan_stitch.tcl flow/common/check_placed.tcl

TOP_CTS_INPUTS = flow/rgf_top/late_stages.mk flow/rgf_top/clock.tcl flow/rgf_top/clock_gate_clone.tcl \
	flow/rgf_top/post_cts.tcl flow/rgf_top/scan_reorder.tcl flow/rgf_top/clock_leaves.tcl \
	flow/rgf_top/clock_split.tcl flow/common/clock_gates.tcl
TOP_GRT_INPUTS = flow/rgf_top/route_settings.tcl flow/rgf_top/post_global_route.tcl \
	flow/rgf_top/clock_rebalance.tcl flow/rgf_top/port_clock.tcl
TOP_ROUTE_INPUTS =
TOP_ECO_INPUTS = flow/rgf_top/eco_extract.tcl flow/rgf_top/eco_swap.tcl flow/rgf_top/routed_nets.tcl \
	flow/rgf_top/eco_split.tcl flow/rgf_top/eco_route.tcl
TOP_FINISH_INPUTS = flow/rgf_top/pre_final_report.tcl

TOP_SYNTH_HASH = $(call content_hash,$(TOP_DONT_USE) $(notdir $(TOP_TILE_VIEW_STAMP)),$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_HASH = $(call content_hash,$(TOP_SYNTH_HASH),$(TOP_FLOORPLAN_INPUTS))
TOP_PLACE_HASH = $(call content_hash,$(TOP_FLOORPLAN_HASH),$(TOP_PLACE_INPUTS))
TOP_DETAIL_HASH = $(call content_hash,$(TOP_PLACE_HASH),)
TOP_CTS_HASH = $(call content_hash,$(TOP_DETAIL_HASH),$(TOP_CTS_INPUTS))
TOP_GRT_HASH = $(call content_hash,$(TOP_CTS_HASH),$(TOP_GRT_INPUTS))
TOP_ROUTE_HASH = $(call content_hash,$(TOP_GRT_HASH),$(TOP_ROUTE_INPUTS))
TOP_ECO_HASH = $(call content_hash,$(TOP_ROUTE_HASH),$(TOP_ECO_INPUTS))
TOP_FINISH_HASH = $(call content_hash,$(TOP_ECO_HASH),$(TOP_FINISH_INPUTS))

TOP_SYNTH_STAMP = $(TOP_STAMPS)/1-synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP = $(TOP_STAMPS)/2-floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE_STAMP = $(TOP_STAMPS)/3-place-$(TOP_PLACE_HASH)
TOP_DETAIL_STAMP = $(TOP_STAMPS)/4-detail-$(TOP_DETAIL_HASH)
TOP_CTS_STAMP = $(TOP_STAMPS)/5-cts-$(TOP_CTS_HASH)
TOP_GRT_STAMP = $(TOP_STAMPS)/6-grt-$(TOP_GRT_HASH)
TOP_ROUTE_STAMP = $(TOP_STAMPS)/7-route-$(TOP_ROUTE_HASH)
TOP_ECO_STAMP = $(TOP_STAMPS)/8-eco-$(TOP_ECO_HASH)
TOP_FINISH_STAMP = $(TOP_STAMPS)/9-finish-$(TOP_FINISH_HASH)

top_forget_from = mkdir -p $(TOP_STAMPS) && find $(TOP_STAMPS) -name '[$(1)-9]*' -delete

.PHONY: top-synth top-floorplan top-place top-detail-place top-congestion
.PHONY: top-cts top-grt top-route top-eco top-finish top-picture-routed
.PHONY: check-floorplan-top check-floorplan-top-fails top-cells top-picture top-early top-picture-clock

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)
top-detail-place: $(TOP_DETAIL_STAMP)
top-cts: $(TOP_CTS_STAMP)
top-grt: $(TOP_GRT_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-eco: $(TOP_ECO_STAMP)
top-finish: $(TOP_FINISH_STAMP)

$(TOP_SYNTH_STAMP): $(TOP_TILE_VIEW_STAMP)
	$(call top_forget_from,1)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_FLOORPLAN_STAMP): $(TOP_SYNTH_STAMP)
	$(call top_forget_from,2)
	$(TOP_ORFS) do-floorplan
	touch $@

# Global placement ends in the failure checks, the stage that CI runs
$(TOP_PLACE_STAMP): $(TOP_FLOORPLAN_STAMP)
	$(call top_forget_from,3)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_DETAIL_STAMP): $(TOP_PLACE_STAMP)
	$(call top_forget_from,4)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_CTS_STAMP): $(TOP_DETAIL_STAMP)
	$(call top_forget_from,5)
	$(TOP_ORFS) do-4_1_cts do-4_cts
	touch $@

$(TOP_GRT_STAMP): $(TOP_CTS_STAMP)
	$(call top_forget_from,6)
	$(TOP_ORFS) do-5_1_grt
	touch $@

# Detailed routing, like the ECO below, has the machine to itself
$(TOP_ROUTE_STAMP): $(TOP_GRT_STAMP)
	$(call top_forget_from,7)
	$(TOP_ORFS) NUM_CORES=12 do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	touch $@

# Timing ECO on the routed database, which rewrites 5_route.odb. The swaps
# between threshold-voltage flavours leave the wires as routed. A net that is
# still over its slew limit after them is split or given a repeater, and an
# endpoint still short of hold gets hold buffers, and only then is every signal
# net routed again from its guides. The swaps then run again on the new route.
$(TOP_ECO_STAMP): $(TOP_ROUTE_STAMP)
	$(call top_forget_from,8)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) ECO_SWAP_ODB=5_route_routed.odb ECO_SWAP_SPEF=5_4_eco_routed.spef \
	  run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	rm -f $(TOP_RESULTS)/5_4_eco_split.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/eco_split.tcl RUN_LOG_NAME_STEM=5_4_eco_split
	if [ "$$(cat $(TOP_RESULTS)/5_4_eco_split.txt)" != 0 ]; then \
	  $(TOP_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_route || exit 1; \
	  $(TOP_ORFS) ECO_SWAP_ODB=5_route.odb ECO_SWAP_SPEF=5_4_eco.spef \
	    run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_routed || exit 1; \
	fi
	touch $@

$(TOP_FINISH_STAMP): $(TOP_ECO_STAMP)
	$(call top_forget_from,9)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

# Global route of the placed top, the congestion map, the central cut and
# placed timing at both corners
top-congestion: $(TOP_DETAIL_STAMP) flow/rgf_top/route_settings.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion

# Floorplan and scan targets, on the globally placed top unless told otherwise
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_3_place_gp.odb

check-floorplan-top: $(TOP_PLACE_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(TOP_CHECK_ODB)

# The same checks must name each of the four faults planted in a copy
TOP_BAD_LOG = $(TOP_WORK)/logs/asap7/rgf_top/$(TOP_VARIANT)/check_bad_floorplan.log

check-floorplan-top-fails: $(TOP_PLACE_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/bad_floorplan.tcl \
	  RUN_LOG_NAME_STEM=bad_floorplan CHECK_ODB=$(TOP_CHECK_ODB) \
	  BAD_ODB=$(TOP_WORK)/bad_floorplan.odb
	! $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rgf_top/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_bad_floorplan CHECK_ODB=$(TOP_WORK)/bad_floorplan.odb
	grep -q '^FAIL  even tiles south in R0.*wrong: 3)' $(TOP_BAD_LOG)
	grep -q '^FAIL  widest channel' $(TOP_BAD_LOG)
	grep -q '^FAIL  pairs I0 I1 I2.*I1' $(TOP_BAD_LOG)
	grep -q '^FAIL  .* ports on their planned edge.*scan_out\[0\]' $(TOP_BAD_LOG)

TOP_CELLS_ODB ?= $(TOP_RESULTS)/3_place.odb

top-cells:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl \
	  RUN_LOG_NAME_STEM=cells CELLS_ODB=$(TOP_CELLS_ODB)

top-picture: $(TOP_DETAIL_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE=$(CURDIR)/doc/rgf_top_placed.png \
	  PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_WIDTH=240

# The placed top's clock tree, with buffers and gates highlighted
top-picture-clock: $(TOP_CTS_STAMP)
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_clock_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_clock PICTURE=$(CURDIR)/doc/rgf_top_clock.png \
	  PICTURE_ODB=$(TOP_RESULTS)/4_cts.odb PICTURE_WIDTH=1200

top-picture-routed: $(TOP_FINISH_STAMP)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE=$(CURDIR)/doc/rgf_top_routed.png \
	  PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_WIDTH=320
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed_large PICTURE=$(CURDIR)/doc/rgf_top_routed_large.png \
	  PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_WIDTH=1200

top-early: $(TOP_PLACE_STAMP)
	signoff run signoff/rgf_top.toml --early $(TOP_RESULTS)/3_3_place_gp.odb

CI_TARGETS += top-place check-floorplan-top top-early
