# Synthesis with gatesyn

SYNTH_DIR := build/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_LISTED := $(shell jq -r '.files[]' design.json)
SYNTH_SOURCES := $(SYNTH_LISTED) $(filter-out $(SYNTH_LISTED),$(wildcard rtl/*.sv))
SYNTH_VERSION := $(shell gatesyn --version)

# Slow corner libraries
# RVT comes first because the first library sets the units and is preferred for flops, and the macros come last.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_GROUPS := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_CELL_GROUPS))))
SYNTH_LIBS += $(foreach macro,fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46,$(SYNTH_LIB_DIR)/$(macro).lib)

.PHONY: synth

synth: $(SYNTH_DIR)/bfs_tile.v
	@echo "synth: cells by unit ($(SYNTH_DIR)/units.tsv)"
	@column -t $(SYNTH_DIR)/units.tsv
	@echo "synth: threshold voltage mix ($(SYNTH_DIR)/vt_mix.tsv)"
	@column -t $(SYNTH_DIR)/vt_mix.tsv

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_LIBS))

# Keep the whole log and show only errors and the closing figures
$(SYNTH_DIR)/bfs_tile.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(SYNTH_SOURCES)) sources, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^ERROR|FLOW-04[0-2]|^synthesis:' $(SYNTH_DIR)/synth.log; \
	exit $$status
