# Testbench builds and runs with the project's own cell models

BENCH_BUILD := build/bench
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)
BENCH_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Itb

.PHONY: bench bench-tiles12 bench-wake

CI_TARGETS += bench-tiles12

$(BENCH_BUILD)/top/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module rgf_top_tb --Mdir $(BENCH_BUILD)/top -o bench $(BENCH_MODELS) $(BENCH_RTL) tb/rgf_top_tb.sv > $(BENCH_BUILD)/top.log 2>&1 || (tail -20 $(BENCH_BUILD)/top.log; false)

bench: $(BENCH_BUILD)/top/bench
	python3 tb/run_bench.py --program $< --out $(BENCH_BUILD)/runs

# Twelve tiles need a second top, since the signoff bench may not override parameters
$(BENCH_BUILD)/tiles12/bench: $(BENCH_SOURCES) tests/tiles12/rgf_tiles12_tb.sv
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module rgf_tiles12_tb --Mdir $(BENCH_BUILD)/tiles12 -o bench $(BENCH_MODELS) $(BENCH_RTL) tests/tiles12/rgf_tiles12_tb.sv > $(BENCH_BUILD)/tiles12.log 2>&1 || (tail -20 $(BENCH_BUILD)/tiles12.log; false)

bench-tiles12: $(BENCH_BUILD)/tiles12/bench
	python3 tb/run_bench.py --program $< --out $(BENCH_BUILD)/tiles12_runs --runs "+test=workload" "+test=cases"

# Tile wake level around idle, resets and test mode
CI_TARGETS += bench-wake

$(BENCH_BUILD)/wake/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module rgf_wake_tb --Mdir $(BENCH_BUILD)/wake -o bench $(BENCH_MODELS) $(BENCH_RTL) tb/rgf_wake_tb.sv > $(BENCH_BUILD)/wake.log 2>&1 || (tail -20 $(BENCH_BUILD)/wake.log; false)

bench-wake: $(BENCH_BUILD)/wake/bench
	python3 tb/run_bench.py --program $< --out $(BENCH_BUILD)/wake_runs --runs \
	  "+test=gap +gaps=30" "+test=gap +gaps=120 +first_gap=26 +hammer" "+test=idle" "+test=test_mode" \
	  "+test=reset +reset=engine +anchor=rise" "+test=reset +reset=engine +anchor=fall" \
	  "+test=reset +reset=apb +anchor=rise" "+test=reset +reset=apb +anchor=fall" \
	  "+test=reset +reset=both +anchor=rise" "+test=reset +reset=both +anchor=fall"
