# SIMULATION
# Runs of the top-level testbench, each as run name and seed. The sign-off bench check takes the same list from design.json.
BENCH_RUNS = workload:1 latency:1 single_flow:1 errors:2 ahb:3 resets_alone:4 resets_all:5 div_sync:6 saturation:7 overrun:8
BENCH_TOP = rob_top_tb
BENCH_DIR ?= build/bench
BENCH_THREADS = 4
BENCH_RTL = rtl/port/rob_port_pkg.sv $(wildcard rtl/common/*.sv) $(filter-out rtl/port/rob_port_pkg.sv,$(wildcard rtl/port/*.sv)) $(wildcard rtl/top/*.sv)
BENCH_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
BENCH_FILES = $(BENCH_MODELS) tb/rob_ref_pkg.sv tb/rob_top_tb.sv

# The reset run with all resets together also starts the design from random register contents.
BENCH_START_resets_all = +verilator+rand+reset+2 +verilator+seed+5

BENCH_BUILD_OPTIONS = --binary --timing -O2 --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module $(BENCH_TOP) \
	-j $(BENCH_THREADS)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	poppy verilate $(BENCH_BUILD_OPTIONS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

.PHONY: bench bench-four-state
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/$$name.log; \
	  case $$name in resets_all) start="$(BENCH_START_resets_all)";; *) start="";; esac; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$name +seed=$$seed $$start +period_ns=1.0 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	  printf "%-14s %6s s  %s\n" $$name $$(awk "BEGIN { printf \"%.2f\", $$end - $$begin }") "$$result"; \
	  grep '^FIGURE' $$log || true; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# Four-state runs from unknown register contents, one at a time.
bench-four-state:
	mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  poppy sim --top $(BENCH_TOP) --seed $$seed --threads $(BENCH_THREADS) $(BENCH_RTL) $(BENCH_FILES) \
	    +test=$$name +seed=$$seed > $(BENCH_DIR)/four_state/$$name.log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/four_state/$$name.log || failed=1; \
	  echo "$$name: $$(grep 'BENCH' $(BENCH_DIR)/four_state/$$name.log | tail -n 1)"; \
	done; \
	exit $$failed
