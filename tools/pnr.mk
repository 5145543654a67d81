# Place and route with laypnr

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/bfs_tile.v
PNR_SDC ?= constraints/func.sdc
PNR_MODES ?= func capture shift mbist
PNR_THREADS ?= 6

PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) RESULT_DIR=$(abspath $(PNR_DIR))
PNR_PROGRESS = '^(\[ERROR|Error)|^[a-z_ ]+: '

PNR_COMMON = flow/settings.tcl flow/libraries.tcl
PNR_FLOORPLAN = $(PNR_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl \
	flow/narrow_rows.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl
PNR_PLACE = $(PNR_COMMON) flow/place.tcl flow/scan.tcl flow/timing.tcl

# Run one stage script with a pinned thread count, keep the whole log and
# show only errors and the scripts' own progress lines
define pnr_stage
@mkdir -p $(PNR_DIR)
@echo "pnr: $(2), log in $(PNR_DIR)/$(3).log"
@$(PNR_ENV) SDC=$(abspath $(1)) laypnr -threads $(PNR_THREADS) -no_splash -exit $(2) > $(PNR_DIR)/$(3).log 2>&1; \
	status=$$?; \
	grep -E $(PNR_PROGRESS) $(PNR_DIR)/$(3).log; \
	exit $$status
endef

.PHONY: floorplan place place_timing place_image check_floorplan

floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN)
	$(call pnr_stage,$(PNR_SDC),flow/floorplan.tcl,floorplan)

place: $(PNR_DIR)/place.odb place_timing

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(PNR_PLACE) $(PNR_SDC)
	$(call pnr_stage,$(PNR_SDC),flow/place.tcl,place)

place_timing: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/timing_$(mode).rpt)

$(PNR_DIR)/timing_%.rpt: $(PNR_DIR)/place.odb constraints/%.sdc flow/report.tcl flow/timing.tcl
	$(call pnr_stage,constraints/$*.sdc,flow/report.tcl,timing_$*)

# laypnr draws no pictures and openroad cannot read its database, so the
# picture is drawn by openroad from the DEF
place_image: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(abspath $(PNR_DIR)) openroad -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1
	convert $(PNR_DIR)/place_full.png -resize 560x -colors 16 $@

check_floorplan: $(PNR_DIR)/place.odb scripts/check_floorplan.tcl
	@for stage in floorplan place; do \
		CHECK_STAGE=$$stage RESULT_DIR=$(abspath $(PNR_DIR)) openroad -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_$$stage.log 2>&1; \
		status=$$?; \
		grep '^check_floorplan' $(PNR_DIR)/check_$$stage.log; \
		[ $$status -eq 0 ] || exit $$status; \
	done
