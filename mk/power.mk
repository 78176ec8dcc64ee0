# Idle-to-full-load standard-cell power ratio on the gate-level netlists

POWER_WORK = $(MEASURE_WORK)/power
POWER_BENCH = $(POWER_WORK)/obj/activity
POWER_SDC = flow/rgf_top/rgf_top.sdc

# Parasitics exist only for a routed level
POWER_TILE_SPEF = $(if $(filter 6_final,$(MEASURE_TILE_STAGE)),$(call MEASURE_RESULTS,tile,6_final.spef))
POWER_TOP_SPEF = $(if $(filter 6_final,$(MEASURE_TOP_STAGE)),$(call MEASURE_RESULTS,top,6_final.spef))

$(POWER_WORK)/cells.v: $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST) checks/power/cell_models.py
	mkdir -p $(@D)
	python3 checks/power/cell_models.py $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST) --out $@

# The gate option works around an internal error of Verilator 5.046 that
# tracing the bench's clock task raises in its localize step.
$(POWER_BENCH): $(POWER_WORK)/cells.v $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST) tb/models/fakeram_256x128.sv \
		tb/rgf_top_tb.sv tb/rgf_bench.svh checks/power/activity_main.cpp
	rm -rf $(@D)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -fno-gate -j 4 \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -I$(CURDIR)/tb \
	  --top-module rgf_top_tb --Mdir $(@D) -o activity \
	  $(POWER_WORK)/cells.v tb/models/fakeram_256x128.sv $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST) \
	  $(CURDIR)/tb/rgf_top_tb.sv $(CURDIR)/checks/power/activity_main.cpp \
	  > $(POWER_WORK)/build.log 2>&1 || (grep -m5 '%Error' $(POWER_WORK)/build.log; false)

# The RTL bench gives each run's window, and the gate-level run must agree
$(POWER_WORK)/%.saif: $(POWER_BENCH) $(BENCH_BUILD)/top/bench checks/power/record_activity.py
	python3 checks/power/record_activity.py --rtl-bench $(BENCH_BUILD)/top/bench --gate-bench $(POWER_BENCH) \
	  --test $* --saif $@

power_ratio = CELL_LIBERTY='$(MEASURE_LIBERTY)' TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
	TOP_NETLIST=$(MEASURE_TOP_NETLIST) POWER_SDC=$(POWER_SDC) TILE_SPEF=$(POWER_TILE_SPEF) \
	TOP_SPEF=$(POWER_TOP_SPEF) $(MEASURE_STA) checks/power/power_ratio.tcl

.PHONY: power-ratio power-ratio-fails

power-ratio: $(POWER_WORK)/idle.saif $(POWER_WORK)/workload.saif
	IDLE_SAIF=$(POWER_WORK)/idle.saif WORKLOAD_SAIF=$(POWER_WORK)/workload.saif $(power_ratio) 2>&1 \
	  | grep -v '^Warning' | tee $(POWER_WORK)/power_ratio.log

# The workload's activity given as the idle run's must fail the ratio
power-ratio-fails: $(POWER_WORK)/workload.saif
	! IDLE_SAIF=$(POWER_WORK)/workload.saif WORKLOAD_SAIF=$(POWER_WORK)/workload.saif $(power_ratio) \
	  > $(POWER_WORK)/power_ratio_fails.log 2>&1
	grep '^CHECK' $(POWER_WORK)/power_ratio_fails.log
	grep -q '^CHECK idle_power_ratio 100.000% .* FAIL$$' $(POWER_WORK)/power_ratio_fails.log
