# Equivalence with eqcheck

# eqcheck refuses a path through a link and inputs in its own folder.
# Each job therefore runs in a real build folder, with its inputs one folder below.
EQUIV_BUILD := $(shell mkdir -p build && realpath build)
EQUIV_DIR := $(EQUIV_BUILD)/equiv
EQUIV_LAYOUT_DIR := $(EQUIV_BUILD)/equiv-layout
# The routed netlist of the layout, or of the one that EQUIV_FINAL_LAYOUT
# names. Each layout folder gets a proof folder of its own, so that a proof
# of one layout never stands for another's (build/equiv-final/clock for the
# layout in build/clock).
EQUIV_FINAL_LAYOUT ?= $(CLOCK_DIR)/final.odb
EQUIV_PLACED_LAYOUT ?= $(dir $(EQUIV_FINAL_LAYOUT))place.odb
EQUIV_FINAL_DIR := $(EQUIV_BUILD)/equiv-final/$(notdir $(patsubst %/,%,$(dir $(EQUIV_FINAL_LAYOUT))))
EQUIV_CLOCKS := core_clk ring_clk scan_clk
EQUIV_SECONDS := 1800

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]
EQUIV_CLOCK_LIST := [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]

# Write the reference and the job in folder $(1), with more reference options $(2) and more job lines $(3)
# An x in the reference may take any value only where the findings name one.
define equiv_prepare
@mkdir -p $(1)/in
@gatesyn ref --top bfs_tile $(addprefix --lib ,$(SYNTH_LIBS)) $(2) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 \
  || { grep ERROR $(1)/ref.log; exit 1; }
@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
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
  $(3) \
} > $(1)/job.yaml
endef

# Run the job in folder $(1), against the RTL or what $(2) names; only exit 0 passes
define equiv_run
@echo "equiv: proving $(1)/in/netlist.v against $(if $(2),$(2),the RTL), log in $(1)/eqcheck.log"
@cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
status=$$?; \
tail -5 eqcheck.log; \
echo "equiv: eqcheck exit $$status"; \
test $$status -eq 0
endef

.PHONY: equiv equiv-layout equiv-final

equiv: $(EQUIV_DIR)/passed
equiv-layout: $(EQUIV_LAYOUT_DIR)/passed
equiv-final: $(EQUIV_FINAL_DIR)/passed

# Synthesized netlist
$(EQUIV_DIR)/passed: $(SYNTH_DIR)/bfs_tile.v
	@rm -rf $(EQUIV_DIR)
	@echo "equiv: writing the reference from $(words $(SYNTH_SOURCES)) sources"
	$(call equiv_prepare,$(EQUIV_DIR),,)
	@cp $(SYNTH_DIR)/bfs_tile.v $(EQUIV_DIR)/in/netlist.v
	$(call equiv_run,$(EQUIV_DIR))
	@touch $@

# Placed netlist, with scan flops stitched into chains
# The chains shift only with scan_en high, so it is held low, and the scan outputs leave both designs.
$(EQUIV_LAYOUT_DIR)/passed: $(PNR_DIR)/place.odb tools/layout_netlist.tcl
	@rm -rf $(EQUIV_LAYOUT_DIR)
	@echo "equiv: writing the reference from $(words $(SYNTH_SOURCES)) sources, without the scan outputs"
	$(call equiv_prepare,$(EQUIV_LAYOUT_DIR),--remove-port scan_out,echo "constants: {scan_en: 0}";)
	@LAYOUT_DB=$(abspath $(PNR_DIR)/place.odb) NETLIST_OUT=$(EQUIV_LAYOUT_DIR)/in/netlist.v \
	  laypnr -threads 4 -no_splash -exit tools/layout_netlist.tcl > $(EQUIV_LAYOUT_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_LAYOUT_DIR)/netlist.log; exit 1; }
	$(call equiv_run,$(EQUIV_LAYOUT_DIR))
	@touch $@

# Routed netlist, the last of the flow, with the clock tree, repair buffers
# and fill: the layout's, or that of the layout that EQUIV_FINAL_LAYOUT names.
# It is proved in two steps that chain into one claim. First the placed
# netlist of the same flow against the RTL, as equiv-layout does (scan_en
# held at 0, scan outputs off). Then the routed netlist against the placed
# one, register by register (mode strict), with the scan chains, scan_en and
# the scan outputs in both, and copies of a clock gate taken as their
# original: the clock tree stage copies every clock gate. A direct proof of the routed
# netlist against the RTL ended INCONCLUSIVE (README.rst, Equivalence).

$(EQUIV_FINAL_DIR)/passed: $(EQUIV_FINAL_LAYOUT) $(EQUIV_PLACED_LAYOUT) tools/layout_netlist.tcl
	@rm -rf $(EQUIV_FINAL_DIR)
	@echo "equiv: step 1, $(EQUIV_PLACED_LAYOUT) against the RTL; the reference from $(words $(SYNTH_SOURCES)) sources, without the scan outputs"
	$(call equiv_prepare,$(EQUIV_FINAL_DIR)/placed,--remove-port scan_out,echo "constants: {scan_en: 0}";)
	@LAYOUT_DB=$(abspath $(EQUIV_PLACED_LAYOUT)) NETLIST_OUT=$(EQUIV_FINAL_DIR)/placed/in/netlist.v \
	  laypnr -threads 4 -no_splash -exit tools/layout_netlist.tcl > $(EQUIV_FINAL_DIR)/placed/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_FINAL_DIR)/placed/netlist.log; exit 1; }
	$(call equiv_run,$(EQUIV_FINAL_DIR)/placed)
	@echo "equiv: step 2, $(EQUIV_FINAL_LAYOUT) against $(EQUIV_PLACED_LAYOUT), register by register, scan chains included"
	@mkdir -p $(EQUIV_FINAL_DIR)/routed/in
	@LAYOUT_KEEP_SCAN_OUT=1 LAYOUT_DB=$(abspath $(EQUIV_PLACED_LAYOUT)) NETLIST_OUT=$(EQUIV_FINAL_DIR)/routed/in/placed.v \
	  laypnr -threads 4 -no_splash -exit tools/layout_netlist.tcl > $(EQUIV_FINAL_DIR)/routed/placed.log 2>&1 \
	  || { tail -5 $(EQUIV_FINAL_DIR)/routed/placed.log; exit 1; }
	@LAYOUT_KEEP_SCAN_OUT=1 LAYOUT_DB=$(abspath $(EQUIV_FINAL_LAYOUT)) NETLIST_OUT=$(EQUIV_FINAL_DIR)/routed/in/netlist.v \
	  laypnr -threads 4 -no_splash -exit tools/layout_netlist.tcl > $(EQUIV_FINAL_DIR)/routed/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_FINAL_DIR)/routed/netlist.log; exit 1; }
	@{ \
	  echo "input_paths: ['in/placed.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: 'bfs_tile'"; \
	  echo "verilog_design2_top: 'bfs_tile'"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: $(EQUIV_CLOCK_LIST)"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "threads: 4"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_FINAL_DIR)/routed/job.yaml
	$(call equiv_run,$(EQUIV_FINAL_DIR)/routed,the placed netlist)
	@touch $@
