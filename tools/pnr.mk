# Place and route with laypnr

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/bfs_tile.v
PNR_SDC ?= constraints/func.sdc
PNR_MODES ?= func capture shift mbist
PNR_THREADS ?= 6
PNR_ROUTE_THREADS ?= 8

VIEWS_DIR ?= build/views

# Parasitics that a sign-off run extracted, for the ECO stage to time with
ECO_SPEF ?=

# Release 1.2 opens the sensor channel by an ECO, and later layouts at the floorplan
SENSOR_CHANNEL ?= 0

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

.PHONY: floorplan place place_timing place_image check_floorplan

floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN)
	$(call pnr_stage,$(PNR_SDC),flow/floorplan.tcl,floorplan)

# The floorplan writes the bump map beside its database, and each ECO
# copies it from the layout that it starts from
$(PNR_DIR)/bumps.csv: $(PNR_DIR)/floorplan.odb ;

place: $(PNR_DIR)/place.odb place_timing

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(PNR_PLACE) $(PNR_SDC)
	$(call pnr_stage,$(PNR_SDC),flow/place.tcl,place)

place_timing: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/timing_$(mode).rpt)

$(PNR_DIR)/timing_%.rpt: $(PNR_DIR)/place.odb constraints/%.sdc flow/report.tcl flow/timing.tcl
	$(call pnr_stage,constraints/$*.sdc,flow/report.tcl,timing_$*)

# Clock tree, routing and the routed design
.PHONY: cts route finish eco views route_image

cts: $(PNR_DIR)/cts.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb $(PNR_SCENES) flow/cts.tcl
	$(call pnr_stage,$(PNR_SDC),flow/cts.tcl,cts)

route: $(PNR_DIR)/route.odb

$(PNR_DIR)/route.odb: PNR_THREADS = $(PNR_ROUTE_THREADS)
$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb $(PNR_SCENES) flow/route.tcl
	$(call pnr_stage,$(PNR_SDC),flow/route.tcl,route)

# The last fixes on the routed design, which may find nothing to do
eco: $(PNR_DIR)/eco.odb

$(PNR_DIR)/eco.odb: PNR_THREADS = $(PNR_ROUTE_THREADS)
$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb $(PNR_SCENES) flow/eco.tcl $(if $(ECO_SPEF),FORCE)
	$(call pnr_stage,$(PNR_SDC),flow/eco.tcl,eco)

# Final database, DEF and netlist, then the GDS merged by KLayout
finish: $(PNR_DIR)/final.gds route_image

$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.odb flow/finish.tcl
	$(call pnr_stage,$(PNR_SDC),flow/finish.tcl,finish)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream.py
	@echo "pnr: stream, log in $(PNR_DIR)/stream.log"
	@RESULT_DIR=$(abspath $(PNR_DIR)) klayout -zz -r flow/stream.py > $(PNR_DIR)/stream.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(PNR_DIR)/stream.log; \
		exit $$status

# Port net ECO on the released routed design
# A metal-only change in a folder of its own: the loads on output port nets
# move ahead of their port buffers, and only the touched nets are routed
# again. Release 1.0's layout in $(PNR_DIR) stays as the flow built it.
PORT_ECO_DIR ?= build/port-eco
.PHONY: port-eco

port-eco: $(PORT_ECO_DIR)/final.gds

$(PORT_ECO_DIR)/final.odb: $(PNR_DIR)/final.odb $(PNR_DIR)/bumps.csv $(PNR_SCENES) flow/port_eco.tcl
	@mkdir -p $(PORT_ECO_DIR)
	@echo "pnr: flow/port_eco.tcl, log in $(PORT_ECO_DIR)/port_eco.log"
	@$(PNR_ENV) RESULT_DIR=$(abspath $(PORT_ECO_DIR)) START_DIR=$(abspath $(PNR_DIR)) SDC=$(abspath $(PNR_SDC)) \
		laypnr -threads $(PNR_ROUTE_THREADS) -no_splash -exit flow/port_eco.tcl > $(PORT_ECO_DIR)/port_eco.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(PORT_ECO_DIR)/port_eco.log; \
		exit $$status

$(PORT_ECO_DIR)/final.gds: $(PORT_ECO_DIR)/final.odb flow/stream.py
	@echo "pnr: stream, log in $(PORT_ECO_DIR)/stream.log"
	@RESULT_DIR=$(abspath $(PORT_ECO_DIR)) klayout -zz -r flow/stream.py > $(PORT_ECO_DIR)/stream.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(PORT_ECO_DIR)/stream.log; \
		exit $$status

# Sensor channel ECO on the port net ECO's routed design
# Another metal-only change in a folder of its own: routing blockages open a
# channel on M6 and a landing on M5 and M6 for the sensor's wiring, and the
# nets that had wires there are routed again. Release 1.1's layout in
# $(PORT_ECO_DIR) stays as that stage built it.
CHANNEL_DIR ?= build/sensor-channel
.PHONY: sensor-channel

sensor-channel: $(CHANNEL_DIR)/final.gds

$(CHANNEL_DIR)/final.odb: $(PORT_ECO_DIR)/final.odb $(PNR_SCENES) flow/sensor_channel.tcl
	@mkdir -p $(CHANNEL_DIR)
	@echo "pnr: flow/sensor_channel.tcl, log in $(CHANNEL_DIR)/sensor_channel.log"
	@$(PNR_ENV) RESULT_DIR=$(abspath $(CHANNEL_DIR)) START_DIR=$(abspath $(PORT_ECO_DIR)) SDC=$(abspath $(PNR_SDC)) \
		laypnr -threads $(PNR_ROUTE_THREADS) -no_splash -exit flow/sensor_channel.tcl > $(CHANNEL_DIR)/sensor_channel.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(CHANNEL_DIR)/sensor_channel.log; \
		exit $$status

$(PORT_ECO_DIR)/bumps.csv: $(PORT_ECO_DIR)/final.odb ;
$(CHANNEL_DIR)/bumps.csv: $(CHANNEL_DIR)/final.odb ;

$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/final.odb flow/stream.py
	@echo "pnr: stream, log in $(CHANNEL_DIR)/stream.log"
	@RESULT_DIR=$(abspath $(CHANNEL_DIR)) klayout -zz -r flow/stream.py > $(CHANNEL_DIR)/stream.log 2>&1; \
		status=$$?; \
		grep -E $(PNR_PROGRESS) $(CHANNEL_DIR)/stream.log; \
		exit $$status

# Release 2.0: the designed core clock tree
# A new layout of the same netlist in a folder of its own. The floorplan
# keeps the sensor channel's blockages and cut straps from the start, and the
# clock tree stage builds the designed trunk with the tree builder below it.
# The routing, ECO and final stages are those of release 1.0.
CLOCK_DIR ?= build/clock
CLOCK_STAGES = floorplan place cts route eco final
.PHONY: clock-floorplan clock-place clock-cts clock-route clock-finish clock-tree-report

$(foreach stage,$(CLOCK_STAGES),$(CLOCK_DIR)/$(stage).odb): PNR_DIR = $(CLOCK_DIR)
$(CLOCK_DIR)/floorplan.odb: SENSOR_CHANNEL = 1

clock-floorplan: $(CLOCK_DIR)/floorplan.odb
clock-place: $(CLOCK_DIR)/place.odb
clock-cts: $(CLOCK_DIR)/cts.odb
clock-route: $(CLOCK_DIR)/route.odb
clock-finish: $(CLOCK_DIR)/final.gds

$(CLOCK_DIR)/floorplan.odb: $(PNR_NETLIST) $(PNR_FLOORPLAN) flow/channel_blockages.tcl
	$(call pnr_stage,$(PNR_SDC),flow/floorplan.tcl,floorplan)

$(CLOCK_DIR)/bumps.csv: $(CLOCK_DIR)/floorplan.odb ;

$(CLOCK_DIR)/place.odb: $(CLOCK_DIR)/floorplan.odb $(PNR_PLACE) $(PNR_SDC)
	$(call pnr_stage,$(PNR_SDC),flow/place.tcl,place)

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
# They are written from release 2.0's layout and its sign-off run.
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

# Release 1.2's abstract, which release 2.0's must equal in pins, outline and obstructions
VIEWS_1_2_DIR ?= build/views-1.2

$(VIEWS_1_2_DIR)/bfs_tile.lef: VIEWS_DIR = $(VIEWS_1_2_DIR)
$(VIEWS_1_2_DIR)/bfs_tile.lef: VIEW_LAYOUT_DIR = $(CHANNEL_DIR)
$(VIEWS_1_2_DIR)/bfs_tile.lef: $(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/bumps.csv flow/views.tcl
	$(call view_session,,,views_abstract)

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

# Release 2.0's floorplan and placement, or those in FLOORPLAN_CHECK_DIR
FLOORPLAN_CHECK_DIR ?= $(CLOCK_DIR)

check_floorplan: $(FLOORPLAN_CHECK_DIR)/place.odb scripts/check_floorplan.tcl
	@for stage in floorplan place; do \
		CHECK_STAGE=$$stage RESULT_DIR=$(abspath $(FLOORPLAN_CHECK_DIR)) openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_CHECK_DIR)/check_$$stage.log 2>&1; \
		status=$$?; \
		grep '^check_floorplan' $(FLOORPLAN_CHECK_DIR)/check_$$stage.log; \
		[ $$status -eq 0 ] || exit $$status; \
	done
