# Sign-off of both levels from a clean checkout

SIGNOFF_TILE_OUT = build/signoff/full-tile
SIGNOFF_TOP_OUT = build/signoff/full-top
SIGNOFF_STEP_DIR = build/signoff/steps

.PHONY: signoff signoff-tile signoff-top handoff FORCE

signoff-tile: $(TILE_VIEW_STAMP)
	signoff run signoff/rgf_tile.toml -j 4 --record --out $(SIGNOFF_TILE_OUT)

# The top's check of its levels reads the tile's run in $(SIGNOFF_TILE_OUT), so
# make signoff-tile comes first
signoff-top: $(TOP_FINISH_STAMP)
	test -f $(SIGNOFF_TILE_OUT)/report.json
	signoff run signoff/rgf_top.toml -j 8 --record --out $(SIGNOFF_TOP_OUT)

# The command at both levels, then the project's own checks. Each step writes
# its log and exit status and never stops the others. With make -j3 the tile's
# steps run while the top is built, and the top's own checks beside its
# sign-off, at about thirteen threads at most.
SIGNOFF_STEPS = signoff-tile signoff-top scan-shift-tile scan-shift-top reset-x \
	cells-share power-ratio flat-timing
signoff_step = $(SIGNOFF_STEP_DIR)/$(1).status

$(SIGNOFF_STEP_DIR)/%.status: FORCE
	mkdir -p $(@D)
	$(MAKE) --no-print-directory $* > $(@D)/$*.log 2>&1; echo $$? > $@
	echo "$* exit $$(cat $@), $$(date -u +%H:%M:%S)"

$(call signoff_step,signoff-tile): $(TILE_VIEW_STAMP)
$(call signoff_step,scan-shift-tile): $(TILE_VIEW_STAMP)
$(call signoff_step,signoff-top): $(TOP_FINISH_STAMP) $(call signoff_step,signoff-tile)
$(call signoff_step,flat-timing): $(call signoff_step,signoff-top)
$(call signoff_step,scan-shift-top): $(TOP_FINISH_STAMP)
$(call signoff_step,cells-share): $(TOP_FINISH_STAMP)
# Both measure steps write the same netlists
$(call signoff_step,power-ratio): $(call signoff_step,cells-share)

signoff: $(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step)))
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  [ "$$(cat $(SIGNOFF_STEP_DIR)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed: $(SIGNOFF_STEPS)"

# Hand-off views of both levels
# The kit has one set of extraction rules, so one SPEF serves every corner. The
# SRAM has a single view, which serves as its typical one.
HANDOFF = build/handoff
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

handoff: $(TILE_VIEW_STAMP) $(TOP_FINISH_STAMP)
	mkdir -p $(HANDOFF)/rgf_tile $(HANDOFF)/rgf_top
	cp $(addprefix $(TILE_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc rgf_tile.lef \
	  rgf_tile_slow.lib rgf_tile_typical.lib rgf_tile_fast.lib) $(HANDOFF)/rgf_tile/
	cp flow/rgf_tile/rgf_tile.sdc flow/rgf_tile/rgf_tile_shift.sdc $(HANDOFF)/rgf_tile/
	cp $(addprefix $(TOP_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc) $(HANDOFF)/rgf_top/
	cp flow/rgf_top/rgf_top.sdc flow/rgf_top/rgf_top_shift.sdc $(HANDOFF)/rgf_top/
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner VIEW_CORNER=$$corner \
	    VIEW_TYPICAL_MACROS="$(HANDOFF_SRAM_LIB) $(TILE_RESULTS)/rgf_tile_typical.lib" \
	    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	    VIEW_DIR=$(CURDIR)/$(HANDOFF)/rgf_top || exit 1; \
	done
