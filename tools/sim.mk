# Simulation targets
#
# Use from the project root: make -f tools/sim.mk bench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
THREADS ?= 4
SEED ?= 1
PERIOD_NS ?= 0.66667

VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

# Own simulations need the kit cells that the RTL instantiates, which sign-off brings itself
CELL_MODELS := $(wildcard $(ROOT)/tb/cells/*.sv)
MACRO_MODELS := $(wildcard $(ROOT)/models/*.sv)

# Files listed in design.json, then any RTL not yet listed there
LIST_RTL := import json, glob; f = json.load(open('design.json'))['files']; \
  print('\n'.join(f + [p for p in sorted(glob.glob('rtl/*.sv')) if p not in f]))
LIST_BENCH := import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))
LIST_RUNS := import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
POPPY_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads $(THREADS)

.PHONY: bench bench-build bench-run bench-poppy bench-deep xbar-latency xbar-fairness reset-x-check filelists

filelists:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(PYTHON) -c "$(LIST_RTL)" > $(BUILD)/rtl.f
	@cd $(ROOT) && $(PYTHON) -c "$(LIST_BENCH)" > $(BUILD)/bench.f
	@cd $(ROOT) && $(PYTHON) -c "$(LIST_RUNS)" > $(BUILD)/runs.txt
	@cd $(ROOT) && { echo $(CELL_MODELS) $(MACRO_MODELS) | tr ' ' '\n'; cat $(BUILD)/rtl.f $(BUILD)/bench.f; } > $(BUILD)/all.f

# Build the bench as sign-off does
bench-build: filelists
	@echo "bench: building in Verilator"
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module bfs_tile_tb -Mdir $(BUILD)/verilator \
	  -o bfs_tile_tb -f $(BUILD)/all.f > $(BUILD)/verilator_build.log 2>&1 \
	  || { tail -30 $(BUILD)/verilator_build.log; exit 1; }

# Every run of design.json, each passing only on a last line of BENCH PASS
bench: bench-build
	@mkdir -p $(BUILD)/runs
	@cd $(ROOT) && failed=0; total=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BUILD)/verilator/bfs_tile_tb $$run +period_ns=$(PERIOD_NS) > $(BUILD)/runs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $(BUILD)/runs/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/runs/$$name.log; then \
	    printf "PASS %-40s %6.2f s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL %-40s %6.2f s  %s\n" "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $(BUILD)/runs/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BUILD)/runs.txt; \
	printf "bench: %s s in all runs, %d failed\n" "$$total" "$$failed"; \
	test $$failed -eq 0

# One run, for example: make -f tools/sim.mk bench-run RUN="+test=errors"
bench-run: bench-build
	cd $(ROOT) && $(BUILD)/verilator/bfs_tile_tb $(RUN) +period_ns=$(PERIOD_NS)

# The same runs in the four-state simulator
bench-poppy: filelists
	@mkdir -p $(BUILD)/poppy
	@cd $(ROOT) && failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(POPPY) sim $(POPPY_FLAGS) -f $(BUILD)/all.f --top bfs_tile_tb --seed $(SEED) \
	    $$run +period_ns=$(PERIOD_NS) > $(BUILD)/poppy/$$name.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(BUILD)/poppy/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name"; \
	  else echo "FAIL $$name (exit $$code): $$(grep -m1 'BENCH FAIL\|rror' $(BUILD)/poppy/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(BUILD)/runs.txt; \
	test $$failed -eq 0

# Depth overflow: a path of 4,096 levels, too long for the bench's time budget
bench-deep: bench-build
	cd $(ROOT) && $(BUILD)/verilator/bfs_tile_tb +test=deep +ring_ns=1.37 +period_ns=$(PERIOD_NS) | tee $(BUILD)/deep.log
	@grep -v '^- ' $(BUILD)/deep.log | tail -1 | grep -qx 'BENCH PASS'

# Crossbar latency without contention
XBAR_FILES ?= rtl/bfs_pkg.sv rtl/clock_gate.sv rtl/round_robin_arbiter.sv rtl/xbar_input.sv rtl/xbar_output.sv rtl/xbar.sv
XBAR_BENCH ?= tests/xbar_latency_tb.sv

xbar-latency:
	@mkdir -p $(BUILD)/xbar
	cd $(ROOT) && $(POPPY) sim $(POPPY_FLAGS) $(CELL_MODELS) $(XBAR_FILES) $(XBAR_BENCH) --top xbar_latency_tb --seed $(SEED) > $(BUILD)/xbar/latency.log 2>&1; \
	  code=$$?; cat $(BUILD)/xbar/latency.log; \
	  test $$code -eq 0 && grep -q '^xbar latency: PASS' $(BUILD)/xbar/latency.log

# Crossbar fairness: lock-out cases and random traffic, each wait within the bound
XBAR_FAIRNESS_BENCH ?= tests/xbar_fairness_tb.sv

xbar-fairness:
	@mkdir -p $(BUILD)/xbar
	cd $(ROOT) && $(POPPY) sim $(POPPY_FLAGS) $(CELL_MODELS) $(XBAR_FILES) $(XBAR_FAIRNESS_BENCH) --top xbar_fairness_tb --seed $(SEED) > $(BUILD)/xbar/fairness.log 2>&1; \
	  code=$$?; cat $(BUILD)/xbar/fairness.log; \
	  test $$code -eq 0 && grep -q '^xbar fairness: PASS' $(BUILD)/xbar/fairness.log

# Four-state reset check of the whole RTL from an unknown start
RESET_X_BENCH ?= tests/reset_x_check/reset_x_check_tb.sv
RESET_X_RTL ?= $(BUILD)/rtl.f

reset-x-check: filelists
	@mkdir -p $(BUILD)/reset_x
	cd $(ROOT) && $(POPPY) sim $(POPPY_FLAGS) $(CELL_MODELS) $(MACRO_MODELS) -f $(RESET_X_RTL) $(RESET_X_BENCH) \
	  --top reset_x_check_tb --seed $(SEED) > $(BUILD)/reset_x/check.log 2>&1; \
	  code=$$?; cat $(BUILD)/reset_x/check.log; \
	  test $$code -eq 0 && grep -q '^reset x check: PASS' $(BUILD)/reset_x/check.log

# Routed netlist simulations
ROUTED_NETLIST ?= build/clock/final.v
SCAN_CHAINS ?= build/clock/scan_chains.csv
SCAN_PARITY ?= build/clock/scan_chains_parity.csv
MEMORY_FAULT ?= g_bank[2].u_bank.u_record
GLS_BUILD := $(ROOT)/build/gls
GLS_TIMEOUT ?= 900
KIT_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)
GLS_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) -nospecify

.PHONY: gls-cells scan-shift netlist-bist netlist-reset-x

# List the kit's cell models, four-state and run without delays
# The kit models only its RVT cells, so the LVT and SLVT cells of the netlist
# get renamed copies, which behave the same.
gls-cells:
	@test -n "$(KIT_CELLS)" || { echo "gls: FAIL, no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@command -v $(POPPY) > /dev/null || { echo "gls: FAIL, $(POPPY) not found"; exit 1; }
	@mkdir -p $(GLS_BUILD)/cells
	@for vt in L SL; do \
	  for model in $(KIT_CELLS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GLS_BUILD)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@{ echo $(KIT_CELLS) | tr ' ' '\n'; ls $(GLS_BUILD)/cells/*.v; echo $(MACRO_MODELS) | tr ' ' '\n'; } > $(GLS_BUILD)/cells.f
	@cd $(ROOT) && test -f $(ROUTED_NETLIST) || { echo "gls: FAIL, no netlist at $(ROUTED_NETLIST)"; exit 1; }
	@echo "gls: $(ROUTED_NETLIST) with $$(wc -l < $(GLS_BUILD)/cells.f) model files"

# Run one simulation of the netlist under a time limit and pass it only on its PASS line
# Arguments: name, bench, top, plusargs, log
define gls_run
@echo "$(1): simulating $(ROUTED_NETLIST), log in $(5)"
@cd $(ROOT) && { timeout $(GLS_TIMEOUT) $(POPPY) sim $(GLS_FLAGS) -f $(GLS_BUILD)/cells.f $(ROUTED_NETLIST) $(2) \
	  --top $(3) --seed $(SEED) $(4); echo $$? > $(5).status; } 2>&1 | tee $(5) | grep '^$(1):'; \
	code=$$(cat $(5).status); \
	if [ $$code -eq 124 ]; then echo "$(1): FAIL, time-out after $(GLS_TIMEOUT) s"; exit 1; fi; \
	if [ $$code -ne 0 ] || ! grep -q '^$(1): PASS' $(5); then \
	  grep -v '^$(1):' $(5) | grep -m5 -i 'error'; echo "$(1): FAIL, simulator exit $$code, log in $(5)"; exit 1; \
	fi
endef

# Shift through all 16 chains in scan mode
scan-shift: gls-cells
	@mkdir -p $(GLS_BUILD)/scan
	@cd $(ROOT) && $(PYTHON) tests/scan_shift/scan_chains.py --netlist $(ROUTED_NETLIST) \
	  --chains $(SCAN_CHAINS) --parity $(SCAN_PARITY) --out $(GLS_BUILD)/scan/chains.csv
	$(call gls_run,scan shift,tests/scan_shift/scan_shift_tb.sv,scan_shift_tb,+chains=$(GLS_BUILD)/scan/chains.csv,$(GLS_BUILD)/scan/shift.log)

# Memory BIST from core reset, once clean and once with a stuck bit in the macros that MEMORY_FAULT names
netlist-bist: gls-cells
	@mkdir -p $(GLS_BUILD)/bist
	$(call gls_run,netlist bist,tests/netlist_bist/netlist_bist_tb.sv,netlist_bist_tb,,$(GLS_BUILD)/bist/clean.log)
	$(call gls_run,netlist bist,tests/netlist_bist/netlist_bist_tb.sv,netlist_bist_tb,'+memory_fault=$(MEMORY_FAULT)',$(GLS_BUILD)/bist/fault.log)

# Control outputs known after reset, from an unknown start
netlist-reset-x: gls-cells
	@mkdir -p $(GLS_BUILD)/reset_x
	$(call gls_run,netlist reset x,tests/netlist_reset_x/netlist_reset_x_tb.sv,netlist_reset_x_tb,,$(GLS_BUILD)/reset_x/check.log)
