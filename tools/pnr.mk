# Place and route with laypnr

# The layout's folder, and the folder that the stage rules below write
CLOCK_DIR ?= build/clock
PNR_DIR ?= $(CLOCK_DIR)
PNR_NETLIST ?= build/synth/bfs_tile.v
PNR_SDC ?= constraints/func.sdc
PNR_MODES ?= func capture shift mbist
PNR_THREADS ?= 6
PNR_ROUTE_THREADS ?= 8

VIEWS_DIR ?= build/views

# Parasitics that a sign-off run extracted, for the ECO stage to time with
ECO_SPEF ?=

# The floorplan opens the sensor channel
SENSOR_CHANNEL ?= 1

PNR_ENV = NETLIST=$(abspath $(PNR_NETLIST)) RESULT_DIR=$(abspath $(PNR_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	ECO_SPEF=$(if $(ECO_SPEF),$(abspath $(ECO_SPEF))) SENSOR_CHANNEL=$(SENSOR_CHANNEL)
PNR_PROGRESS = '^(\[ERROR|Error)|^[a-z_ ]+: '

PNR_COMMON = flow/settings.tcl flow/libraries.tcl
PNR_FLOORPLAN = $(PNR_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl \
	flow/narrow_rows.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl
PNR_PLACE = $(PNR_COMMON) flow/place.tcl flow/scan.tcl flow/timing.tcl
PNR_SCENES = flow/settings.tcl flow/scenes.tcl $(foreach mode,$(PNR_MODES),constraints/$(mode).sdc)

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

# Layout stages
# The floorplan keeps the sensor channel's blockages and cut straps, and the
# clock tree stage builds the designed trunk with the tree builder below it.
CLOCK_STAGES = floorplan place cts route eco final
.PHONY: floorplan place place_timing place_image check_floorplan
.PHONY: clock-floorplan clock-place clock-cts clock-route clock-finish clock-tree-report route_image

clock-floorplan: $(CLOCK_DIR)/floorplan.odb
clock-place: $(CLOCK_DIR)/place.odb
clock-cts: $(CLOCK_DIR)/cts.odb
clock-route: $(CLOCK_DIR)/route.odb
clock-finish: $(CLOCK_DIR)/final.gds
floorplan: clock-floorplan
place: clock-place place_timing

$(CLOCK_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN) flow/channel_blockages.tcl
	$(call pnr_stage,$(PNR_SDC),flow/floorplan.tcl,floorplan)

$(CLOCK_DIR)/bumps.csv: $(CLOCK_DIR)/floorplan.odb ;

$(CLOCK_DIR)/place.odb: $(CLOCK_DIR)/floorplan.odb $(PNR_PLACE) $(PNR_SDC)
	$(call pnr_stage,$(PNR_SDC),flow/place.tcl,place)

place_timing: $(foreach mode,$(PNR_MODES),$(CLOCK_DIR)/timing_$(mode).rpt)

$(CLOCK_DIR)/timing_%.rpt: $(CLOCK_DIR)/place.odb constraints/%.sdc flow/report.tcl flow/timing.tcl
	$(call pnr_stage,constraints/$*.sdc,flow/report.tcl,timing_$*)

$(CLOCK_DIR)/cts.odb: $(CLOCK_DIR)/place.odb $(PNR_SCENES) flow/clock_tree.tcl
	$(call pnr_stage,$(PNR_SDC),flow/clock_tree.tcl,clock_tree)

$(CLOCK_DIR)/route.odb: PNR_THREADS = $(PNR_ROUTE_THREADS)
$(CLOCK_DIR)/route.odb: $(CLOCK_DIR)/cts.odb $(PNR_SCENES) flow/route.tcl
	$(call pnr_stage,$(PNR_SDC),flow/route.tcl,route)

$(CLOCK_DIR)/eco.odb: PNR_THREADS = $(PNR_ROUTE_THREADS)
$(CLOCK_DIR)/eco.odb: $(CLOCK_DIR)/route.odb $(PNR_SCENES) flow/eco.tcl $(if $(ECO_SPEF),FORCE)
	$(call pnr_stage,$(PNR_SDC),flow/eco.tcl,eco)

$(CLOCK_DIR)/final.odb: $(CLOCK_DIR)/eco.odb flow/finish.tcl
	$(call pnr_stage,$(PNR_SDC),flow/finish.tcl,finish)

$(CLOCK_DIR)/final.gds: $(CLOCK_DIR)/final.odb flow/stream.py
	@echo "pnr: stream, log in $(CLOCK_DIR)/stream.log"
	@RESULT_DIR=$(abspath $(CLOCK_DIR)) klayout -zz -r flow/stream.py > $(CLOCK_DIR)/stream.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(CLOCK_DIR)/stream.log; \
		exit $$status

# Hand-off views, each timing view from a session with one corner alone
# They are written from the layout and its sign-off run.
VIEW_LAYOUT_DIR ?= $(CLOCK_DIR)
SIGNOFF_DIR ?= build/signoff/bfs_tile-clock
VIEW_CORNERS = slow fast
VIEW_SPEFS = $(patsubst %.spef,$(VIEWS_DIR)/bfs_tile.%.spef,$(notdir $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef)))
VIEW_SDCS = $(foreach mode,$(PNR_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bfs_tile.$(mode).$(corner).sdc))
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bfs_tile_$(corner).lib)

# Run flow/views.tcl as one session, the corner and mode given by the
# arguments. The constraints are resolved by openroad, the sign-off timer,
# which reads the port delays of the committed SDC apart from laypnr.
VIEW_THREADS ?= 2
define view_session
@mkdir -p $(VIEWS_DIR)/sessions
@echo "pnr: $(3), log in $(VIEWS_DIR)/sessions/$(3).log"
@VIEW_CORNER=$(1) VIEW_MODE=$(2) SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) $(PNR_ENV) RESULT_DIR=$(abspath $(VIEW_LAYOUT_DIR)) SDC=$(abspath $(PNR_SDC)) \
	$(if $(2),openroad -threads $(VIEW_THREADS),laypnr -threads $(PNR_THREADS)) -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/sessions/$(3).log 2>&1; \
	status=$$?; \
	grep -E $(PNR_PROGRESS) $(VIEWS_DIR)/sessions/$(3).log; \
	exit $$status
endef

.PHONY: views views-reports views-check views-check-lef views-check-sdc

views: $(VIEWS_DIR)/bfs_tile.gds $(VIEWS_DIR)/bfs_tile.lef $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS) views-reports

$(VIEWS_DIR)/bfs_tile.gds: $(VIEW_LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bfs_tile.%.spef: $(SIGNOFF_DIR)/parasitics/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The abstract, both netlists and the bump map come from one session
$(VIEWS_DIR)/bfs_tile.lef: $(VIEW_LAYOUT_DIR)/final.odb $(VIEW_LAYOUT_DIR)/bumps.csv flow/views.tcl
	$(call view_session,,,views_abstract)

define view_sdc_rule
$(VIEWS_DIR)/bfs_tile.$(1).$(2).sdc: $(VIEW_LAYOUT_DIR)/final.odb constraints/$(1).sdc flow/views.tcl $(SIGNOFF_DIR)/report.json
	$$(call view_session,$(2),$(1),views_$(1)_$(2))
endef
$(foreach mode,$(PNR_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

$(VIEWS_DIR)/bfs_tile_%.lib: $(VIEWS_DIR)/bfs_tile.func.%.sdc $(VIEW_LAYOUT_DIR)/final.odb flow/views.tcl
	$(call view_session,$*,,views_$*)

# The last sign-off run's reports, read again whenever that run is repeated
views-reports: $(VIEWS_DIR)/reports/slack_summary.csv

$(VIEWS_DIR)/reports/slack_summary.csv: $(SIGNOFF_DIR)/report.json scripts/copy_signoff_reports.py
	python3 scripts/copy_signoff_reports.py $(SIGNOFF_DIR) $(VIEWS_DIR)/reports

# Checks of the views
views-check: views-check-lef views-check-sdc
	python3 scripts/check_views_timing.py --views $(VIEWS_DIR) --netlist $(VIEW_LAYOUT_DIR)/final.v \
		--signoff $(SIGNOFF_DIR) --work $(VIEWS_DIR)/sessions/timing_check

views-check-lef: $(VIEWS_DIR)/bfs_tile.lef
	python3 scripts/check_lef.py --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $<

# Each view SDC in a fresh session, with the port slacks of the committed one
views-check-sdc: $(VIEW_SDCS)
	@for sdc in $(VIEW_SDCS); do \
		name=$$(basename $$sdc .sdc); mode=$${name#bfs_tile.}; corner=$${mode#*.}; mode=$${mode%.*}; \
		VIEW_SDC=$(abspath $$sdc) VIEW_CORNER=$$corner VIEW_MODE=$$mode SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) $(PNR_ENV) RESULT_DIR=$(abspath $(VIEW_LAYOUT_DIR)) \
			openroad -threads $(PNR_THREADS) -no_splash -exit scripts/check_view_sdc.tcl > $(VIEWS_DIR)/sessions/check_$$name.log 2>&1; \
		status=$$?; \
		grep '^check_view_sdc' $(VIEWS_DIR)/sessions/check_$$name.log; \
		[ $$status -eq 0 ] || exit $$status; \
	done

# laypnr draws no pictures and openroad cannot read its database, so the
# picture is drawn by openroad from the DEF
place_image: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen RESULT_DIR=$(abspath $(PNR_DIR)) openroad -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1
	convert $(PNR_DIR)/place_full.png -resize 560x -colors 16 $@

route_image: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final RESULT_DIR=$(abspath $(PNR_DIR)) openroad -no_splash -exit flow/image.tcl > $(PNR_DIR)/image_final.log 2>&1
	convert $(PNR_DIR)/final_full.png -resize 560x -colors 16 $@

# The floorplan and placement, or those in FLOORPLAN_CHECK_DIR
FLOORPLAN_CHECK_DIR ?= $(CLOCK_DIR)

check_floorplan: $(FLOORPLAN_CHECK_DIR)/place.odb scripts/check_floorplan.tcl
	@for stage in floorplan place; do \
		CHECK_STAGE=$$stage RESULT_DIR=$(abspath $(FLOORPLAN_CHECK_DIR)) openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_CHECK_DIR)/check_$$stage.log 2>&1; \
		status=$$?; \
		grep '^check_floorplan' $(FLOORPLAN_CHECK_DIR)/check_$$stage.log; \
		[ $$status -eq 0 ] || exit $$status; \
	done
