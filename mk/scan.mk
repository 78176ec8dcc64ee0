# Scan shift simulation of the netlists in Icarus

SCAN_BUILD := build/checks_scan
SCAN_TILE_NETLIST ?= build/flow/rgf_tile/results/asap7/rgf_tile/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/rgf_top/results/asap7/rgf_top/base/6_final.v
SCAN_PLACED_TILE := $(SCAN_BUILD)/placed/rgf_tile.v
SCAN_BROKEN_TILE := $(SCAN_BUILD)/broken/rgf_tile.v

.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-placed scan-shift-fails scan-shift-mixed-fails scan-netlist

CI_TARGETS += scan-shift-tile-placed scan-shift-fails

scan-shift-tile:
	python3 checks/scan/scan_shift.py --level tile --tile-netlist $(SCAN_TILE_NETLIST) --work $(SCAN_BUILD)/tile

scan-shift-top:
	python3 checks/scan/scan_shift.py --level top --tile-netlist $(SCAN_TILE_NETLIST) \
	  --top-netlist $(SCAN_TOP_NETLIST) --work $(SCAN_BUILD)/top

# Netlist of any database, for example
# make scan-netlist SCAN_ODB=$(TOP_RESULTS)/3_place.odb SCAN_NETLIST=build/checks_scan/top.v
scan-netlist:
	mkdir -p $(dir $(SCAN_NETLIST))
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) openroad -no_init -no_splash -exit checks/scan/write_netlist.tcl

# The globally placed tile, which CI builds, already holds its chains
$(SCAN_PLACED_TILE): $(TILE_PLACE_STAMP) checks/scan/write_netlist.tcl
	$(MAKE) --no-print-directory scan-netlist SCAN_ODB=$(TILE_RESULTS)/3_3_place_gp.odb SCAN_NETLIST=$@

scan-shift-tile-placed: $(SCAN_PLACED_TILE)
	python3 checks/scan/scan_shift.py --level tile --tile-netlist $< --work $(SCAN_BUILD)/placed/run

# The first scan input in a copy of the placed tile is tied low, which must
# break exactly one chain
scan-shift-fails: $(SCAN_PLACED_TILE)
	mkdir -p $(dir $(SCAN_BROKEN_TILE))
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(SCAN_BROKEN_TILE)
	! cmp -s $< $(SCAN_BROKEN_TILE)
	! python3 checks/scan/scan_shift.py --level tile --tile-netlist $(SCAN_BROKEN_TILE) \
	  --work $(SCAN_BUILD)/broken/run > $(SCAN_BUILD)/broken.log
	cat $(SCAN_BUILD)/broken.log
	test "$$(grep -c '^CHECK scan_chain_[0-9]*_clk_length none 600 FAIL$$' $(SCAN_BUILD)/broken.log)" = 1
	grep -q '^CHECK scan_flops_on_chains none ' $(SCAN_BUILD)/broken.log

# One flop of the top's read alignment moved to pclk in a copy of the top,
# which must break exactly one clk chain (outside CI, as long as the top run)
SCAN_MIXED_TOP := $(SCAN_BUILD)/mixed/rgf_top.v

scan-shift-mixed-fails:
	mkdir -p $(dir $(SCAN_MIXED_TOP))
	sed '0,/^\( SDF[^ ]* \\u_align\.[^ ]* *(\.CLK(\)[^)]*)/s//\1pclk)/' $(SCAN_TOP_NETLIST) > $(SCAN_MIXED_TOP)
	! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_MIXED_TOP)
	! python3 checks/scan/scan_shift.py --level top --tile-netlist $(SCAN_TILE_NETLIST) \
	  --top-netlist $(SCAN_MIXED_TOP) --work $(SCAN_BUILD)/mixed/run > $(SCAN_BUILD)/mixed.log
	grep -v PASS $(SCAN_BUILD)/mixed.log
	test "$$(grep -c '^CHECK scan_chain_[0-9]*_clk_length none 600 FAIL$$' $(SCAN_BUILD)/mixed.log)" = 1
	test "$$(grep -c '^CHECK scan_chain_.*PASS$$' $(SCAN_BUILD)/mixed.log)" = 111
