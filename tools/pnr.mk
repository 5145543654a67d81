# Place-and-route rules

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/bfs_tile.v
PNR_SDC ?= constraints/func.sdc
PNR_MODES ?= func capture shift mbist
PNR_THREADS ?= 6
PNR_TOOL ?= laypnr
PNR_VIEWER ?= openroad

PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) RESULT_DIR=$(abspath $(PNR_DIR))
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

PNR_COMMON = flow/settings.tcl flow/libraries.tcl
PNR_FLOORPLAN = $(PNR_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl \
	flow/narrow_rows.tcl flow/scan.tcl flow/regions.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl
PNR_PLACE = $(PNR_COMMON) flow/place.tcl flow/scan.tcl flow/timing.tcl

.PHONY: floorplan place place_timing place_image check_floorplan

floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN)
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) SDC=$(abspath $(PNR_SDC)) $(PNR_RUN) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl

place: $(PNR_DIR)/place.odb place_timing

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(PNR_PLACE) $(PNR_SDC)
	$(PNR_ENV) SDC=$(abspath $(PNR_SDC)) $(PNR_RUN) -log $(PNR_DIR)/place.log flow/place.tcl

place_timing: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/timing_$(mode).rpt)

$(PNR_DIR)/timing_%.rpt: $(PNR_DIR)/place.odb constraints/%.sdc flow/report.tcl flow/timing.tcl
	$(PNR_ENV) SDC=$(abspath constraints/$*.sdc) $(PNR_RUN) -log $(PNR_DIR)/timing_$*.log flow/report.tcl

# The router cannot write a picture, and the viewer cannot read its database,
# so the picture is drawn from the DEF.
place_image: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(abspath $(PNR_DIR)) $(PNR_VIEWER) -no_splash -exit flow/image.tcl
	convert $(PNR_DIR)/place_full.png -resize 560x -colors 16 $@

check_floorplan: $(PNR_DIR)/place.odb scripts/check_floorplan.tcl
	RESULT_DIR=$(abspath $(PNR_DIR)) $(PNR_VIEWER) -no_splash -exit scripts/check_floorplan.tcl
