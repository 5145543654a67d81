# Equivalence with eqcheck

# eqcheck refuses a path through a link and inputs in its own folder.
# It therefore runs in the real build folder, with its inputs one folder below.
EQUIV_DIR := $(shell mkdir -p build && realpath build)/equiv
EQUIV_NETLIST := $(SYNTH_DIR)/bfs_tile.v
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_CLOCKS := core_clk ring_clk scan_clk
EQUIV_SECONDS := 1800

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]
EQUIV_CLOCK_LIST := [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]

.PHONY: equiv

equiv: $(EQUIV_DIR)/passed

# Write the reference from the RTL, with the macros as library cells
$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(@D)
	@echo "equiv: writing the reference from $(words $(SYNTH_SOURCES)) sources"
	@gatesyn ref --top bfs_tile $(addprefix --lib ,$(SYNTH_LIBS)) -o $@ --findings $(@D)/findings.txt $(SYNTH_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { grep ERROR $(EQUIV_DIR)/ref.log; exit 1; }

# Prove the netlist against the reference
# An x in the reference may take any value only where the findings name one, and only exit 0 passes.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/eqcheck.work.* $@
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'bfs_tile'"; \
	  echo "verilog_design2_top: 'bfs_tile'"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(EQUIV_CLOCK_LIST)"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "threads: 4"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/eqcheck.log"
	@cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	tail -5 eqcheck.log; \
	echo "equiv: eqcheck exit $$status"; \
	test $$status -eq 0
	@touch $@
