# Filter tile flow

FLOW_HOME ?= /opt/orfs/flow
TILE_WORK = $(CURDIR)/build/flow/rgf_tile
TILE_VARIANT = base
TILE_RESULTS = $(TILE_WORK)/results/asap7/rgf_tile/$(TILE_VARIANT)
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_CONFIG = flow/rgf_tile/config.mk

# The platform sets DONT_USE_CELLS with '=', which only the command line
# overrides. DFFHQx4 joins the list because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=6 DONT_USE_CELLS='$(TILE_DONT_USE)'

# Stage inputs
# A stage runs again when the content of its inputs changes, dates aside.
# Its stamp is named by a hash of those inputs and of the stage before.
content_hash = $(shell (echo '$(1)'; cat /dev/null $(2) 2>/dev/null) | sha1sum | cut -c1-16)

TILE_SYNTH_INPUTS = $(TILE_CONFIG) flow/rgf_tile/rgf_tile.sdc \
	$(sort $(wildcard rtl/rgf_tile*.sv)) rtl/rgf_clock_gate.sv
TILE_FLOORPLAN_INPUTS = flow/rgf_tile/pins.tcl flow/rgf_tile/pdn.tcl \
	flow/common/scan_replace.tcl
TILE_PLACE_INPUTS = flow/rgf_tile/post_global_place.tcl \
	flow/common/scan_stitch.tcl flow/common/check_placed.tcl
TILE_CTS_INPUTS = flow/rgf_tile/late_stages.mk flow/rgf_tile/clock.tcl flow/common/clock_gates.tcl \
	flow/rgf_tile/post_cts.tcl
TILE_GRT_INPUTS =
TILE_ROUTE_INPUTS =
TILE_FINISH_INPUTS =
TILE_VIEW_INPUTS = flow/common/write_views.tcl

TILE_SYNTH_HASH := $(call content_hash,$(TILE_DONT_USE),$(TILE_SYNTH_INPUTS))
TILE_FLOORPLAN_HASH := $(call content_hash,$(TILE_SYNTH_HASH),$(TILE_FLOORPLAN_INPUTS))
TILE_PLACE_HASH := $(call content_hash,$(TILE_FLOORPLAN_HASH),$(TILE_PLACE_INPUTS))
TILE_DETAIL_HASH := $(call content_hash,$(TILE_PLACE_HASH),)
TILE_CTS_HASH := $(call content_hash,$(TILE_DETAIL_HASH),$(TILE_CTS_INPUTS))
TILE_GRT_HASH := $(call content_hash,$(TILE_CTS_HASH),$(TILE_GRT_INPUTS))
TILE_ROUTE_HASH := $(call content_hash,$(TILE_GRT_HASH),$(TILE_ROUTE_INPUTS))
TILE_FINISH_HASH := $(call content_hash,$(TILE_ROUTE_HASH),$(TILE_FINISH_INPUTS))
TILE_VIEW_HASH := $(call content_hash,$(TILE_FINISH_HASH),$(TILE_VIEW_INPUTS))
TILE_ABSTRACT_HASH := $(call content_hash,$(TILE_DETAIL_HASH),$(TILE_VIEW_INPUTS))

# Views of the placed tile let the top start, and serve CI. Sign-off and the
# release take the routed tile's.
TILE_PLACED_VIEWS = $(TILE_RESULTS)/placed_views

TILE_SYNTH_STAMP = $(TILE_STAMPS)/1-synth-$(TILE_SYNTH_HASH)
TILE_FLOORPLAN_STAMP = $(TILE_STAMPS)/2-floorplan-$(TILE_FLOORPLAN_HASH)
TILE_PLACE_STAMP = $(TILE_STAMPS)/3-place-$(TILE_PLACE_HASH)
TILE_DETAIL_STAMP = $(TILE_STAMPS)/4-detail-$(TILE_DETAIL_HASH)
TILE_CTS_STAMP = $(TILE_STAMPS)/5-cts-$(TILE_CTS_HASH)
TILE_GRT_STAMP = $(TILE_STAMPS)/6-grt-$(TILE_GRT_HASH)
TILE_ROUTE_STAMP = $(TILE_STAMPS)/7-route-$(TILE_ROUTE_HASH)
TILE_FINISH_STAMP = $(TILE_STAMPS)/8-finish-$(TILE_FINISH_HASH)
TILE_VIEW_STAMP = $(TILE_STAMPS)/9-views-$(TILE_VIEW_HASH)
TILE_ABSTRACT_STAMP = $(TILE_STAMPS)/4v-abstract-$(TILE_ABSTRACT_HASH)

# Drops the stamps of a stage and of every stage after it
forget_from = mkdir -p $(TILE_STAMPS) && find $(TILE_STAMPS) -name '[$(1)-9]*' -delete

.PHONY: tile-synth tile-floorplan tile-place tile-detail-place tile-cts tile-grt
.PHONY: tile-route tile-finish tile-views tile-abstract
.PHONY: check-floorplan-tile tile-cells tile-picture tile-early tile-clock-report tile-picture-routed

tile-synth: $(TILE_SYNTH_STAMP)
tile-floorplan: $(TILE_FLOORPLAN_STAMP)
tile-place: $(TILE_PLACE_STAMP)
tile-detail-place: $(TILE_DETAIL_STAMP)
tile-cts: $(TILE_CTS_STAMP)
tile-grt: $(TILE_GRT_STAMP)
tile-route: $(TILE_ROUTE_STAMP)
tile-finish: $(TILE_FINISH_STAMP)
tile-views: $(TILE_VIEW_STAMP)
tile-abstract: $(TILE_ABSTRACT_STAMP)

$(TILE_SYNTH_STAMP):
	$(call forget_from,1)
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TILE_FLOORPLAN_STAMP): $(TILE_SYNTH_STAMP)
	$(call forget_from,2)
	$(TILE_ORFS) do-floorplan
	touch $@

# Global placement ends in the failure checks, the stage that CI runs
$(TILE_PLACE_STAMP): $(TILE_FLOORPLAN_STAMP)
	$(call forget_from,3)
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TILE_DETAIL_STAMP): $(TILE_PLACE_STAMP)
	$(call forget_from,4)
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TILE_CTS_STAMP): $(TILE_DETAIL_STAMP)
	$(call forget_from,5)
	$(TILE_ORFS) do-4_1_cts do-4_cts
	touch $@

$(TILE_GRT_STAMP): $(TILE_CTS_STAMP)
	$(call forget_from,6)
	$(TILE_ORFS) do-5_1_grt
	touch $@

$(TILE_ROUTE_STAMP): $(TILE_GRT_STAMP)
	$(call forget_from,7)
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TILE_FINISH_STAMP): $(TILE_ROUTE_STAMP)
	$(call forget_from,8)
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	touch $@

# One corner a session, so that no view takes another corner's delays
$(TILE_VIEW_STAMP): $(TILE_FINISH_STAMP)
	$(call forget_from,9)
	for corner in slow fast typical; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	    VIEW_DIR=$(TILE_RESULTS) || exit 1; \
	done
	touch $@

$(TILE_ABSTRACT_STAMP): $(TILE_DETAIL_STAMP)
	find $(TILE_STAMPS) -name '4v-*' -delete
	mkdir -p $(TILE_PLACED_VIEWS)
	for corner in slow fast typical; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=placed_views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(TILE_RESULTS)/3_place.odb VIEW_DIR=$(TILE_PLACED_VIEWS) || exit 1; \
	done
	touch $@

# Floorplan and scan targets, on the globally placed tile unless told otherwise
TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb

check-floorplan-tile: $(TILE_PLACE_STAMP)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(TILE_CHECK_ODB)

# Cell counts of any stage's database
TILE_CELLS_ODB ?= $(TILE_RESULTS)/3_place.odb

tile-cells:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl \
	  RUN_LOG_NAME_STEM=cells CELLS_ODB=$(TILE_CELLS_ODB)

# Insertion delay and skew of the routed tile at both corners
tile-clock-report: $(TILE_FINISH_STAMP)
	for corner in slow fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock.tcl \
	    RUN_LOG_NAME_STEM=clock_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_ODB=$(TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(TILE_RESULTS)/6_final.spef || exit 1; \
	done

tile-picture: $(TILE_DETAIL_STAMP)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE=$(CURDIR)/doc/rgf_tile_placed.png \
	  PICTURE_ODB=$(TILE_RESULTS)/3_place.odb PICTURE_WIDTH=240

tile-picture-routed: $(TILE_FINISH_STAMP)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE=$(CURDIR)/doc/rgf_tile_routed.png \
	  PICTURE_ODB=$(TILE_RESULTS)/6_final.odb PICTURE_WIDTH=200

tile-early: $(TILE_PLACE_STAMP)
	signoff run signoff/rgf_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb

CI_TARGETS += tile-place check-floorplan-tile tile-early
