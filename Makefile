# bfs_tile build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and never on a newer date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Stages
include model/model.mk
include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

# Sign-off
# The layout in build/clock is release 2.2, from the RTL of this commit.
# Releases 1.0 to 2.0 were laid out from the RTL before its mends and are
# built by make at commit cc1d844, with the stages and ECO scripts that this
# layout no longer runs (flow/cts.tcl, flow/port_eco.tcl and
# flow/sensor_channel.tcl).
SIGNOFF_CONFIG := signoff/bfs_tile_clock.toml

# Memory views for sign-off without power of their own, since sign-off adds
# the specification's power to each macro instance from the limits. Each is
# written only when its content changes.
MACRO_VIEWS_DIR := build/macro-views
MACRO_VIEWS := $(foreach macro,fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46,$(MACRO_VIEWS_DIR)/$(macro).lib)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS_DIR)/%.lib: FORCE
	@mkdir -p $(@D)
	@python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

SIGNOFF_JOBS := 4
PLACED_DEF := $(CLOCK_DIR)/place.def

.PHONY: early checks check_routed check_port_nets check_channel check_vt_share check_bumps \
	check_abstract check_clock_targets clock-tree-report clock-budget power-sources signoff previous-release frozen ci

# Judge the constraints of every mode and the taps on the placed layout
early: $(CLOCK_DIR)/place.odb macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early -j $(SIGNOFF_JOBS)

# Own checks of what sign-off does not measure
# Each check reads the layout in build/clock unless a variable names another.
checks: check_floorplan check_vt_share check_bumps check_routed reset-x-check xbar-latency xbar-fairness scan-shift netlist-bist netlist-reset-x \
	check_port_nets check_channel

# Hold the routed layout to no router violation and no negative slack that
# signoff/pending doesn't list: the ECO stage's log, or the logs that
# ROUTED_LOGS names
ROUTED_LOGS ?= $(CLOCK_DIR)/eco.log

check_routed: $(foreach log,$(ROUTED_LOGS),$(dir $(log))final.odb) scripts/check_routed.py
	@for log in $(ROUTED_LOGS); do python3 scripts/check_routed.py $$log || exit 1; done

# Hold every output port net to its port as the only load
PORT_CHECK_DIR ?= $(CLOCK_DIR)

check_port_nets: $(PORT_CHECK_DIR)/final.odb scripts/check_port_nets.tcl
	RESULT_DIR=$(abspath $(PORT_CHECK_DIR)) openroad -no_splash -exit scripts/check_port_nets.tcl > $(PORT_CHECK_DIR)/check_port_nets.log 2>&1; \
	status=$$?; \
	grep '^check_port_nets' $(PORT_CHECK_DIR)/check_port_nets.log; \
	exit $$status

# Hold the sensor channel, the landing and the keep-out free of the tile's shapes
CHANNEL_CHECK_DIR ?= $(CLOCK_DIR)

check_channel: $(CHANNEL_CHECK_DIR)/final.odb scripts/check_channel.py
	python3 scripts/check_channel.py $(CHANNEL_CHECK_DIR)/final.def

# Release 2.0, rebuilt at its own commit
# The chip keeps the tile's ports, pins and outline, so the layout and its
# abstract are compared with release 2.0's. Its layout and abstract are built
# from that commit's files in a folder of their own, outside CI.
PREVIOUS_RELEASE := cc1d844
PREVIOUS_DIR := build/release-2.0

previous-release: $(PREVIOUS_DIR)/final.def $(PREVIOUS_DIR)/bfs_tile.lef

$(PREVIOUS_DIR)/source/build/views/bfs_tile.lef:
	@rm -rf $(PREVIOUS_DIR)/source
	@mkdir -p $(PREVIOUS_DIR)/source
	git archive $(PREVIOUS_RELEASE) | tar -x -C $(PREVIOUS_DIR)/source
	$(MAKE) --no-print-directory -C $(PREVIOUS_DIR)/source clock-finish build/views/bfs_tile.lef

$(PREVIOUS_DIR)/final.def: $(PREVIOUS_DIR)/source/build/views/bfs_tile.lef
	cp $(PREVIOUS_DIR)/source/build/clock/final.def $@

$(PREVIOUS_DIR)/bfs_tile.lef: $(PREVIOUS_DIR)/source/build/views/bfs_tile.lef
	cp $< $@

# Compare the layout with release 2.0's
frozen: $(CLOCK_DIR)/final.odb $(PREVIOUS_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only lock,frozen --out build/signoff-frozen -j $(SIGNOFF_JOBS)

# Hold the SLVT share of the layout's cells under the specification's 25%:
# the routed cells, with the SLVT clock trunk and gates, or the DEF that
# VT_CHECK_DEF names
VT_CHECK_DEF ?= $(CLOCK_DIR)/final.def

check_vt_share: $(VT_CHECK_DEF:.def=.odb) scripts/check_vt_share.tcl
	tclsh scripts/check_vt_share.tcl $(VT_CHECK_DEF)

# Hold the bump map to the pitch, the checkerboard and the outline, with an M9 strap of its own net under each bump
BUMP_CHECK_DIR ?= $(CLOCK_DIR)

check_bumps: $(BUMP_CHECK_DIR)/final.odb scripts/check_bumps.py
	python3 scripts/check_bumps.py --bumps $(BUMP_CHECK_DIR)/bumps.csv --def $(BUMP_CHECK_DIR)/final.def

# Bump source points for the static drop
# The floorplan writes the points under each bump, and sign-off includes a committed copy that it compares with this one.
SOURCES_BUILT := build/signoff-sources/power_sources.toml

$(SOURCES_BUILT): $(CLOCK_DIR)/floorplan.odb
	@mkdir -p $(@D)
	@{ echo "# Bump source points, written by make power-sources"; echo "[power]"; cat $(CLOCK_DIR)/power_sources.toml; } > $@

# Refresh the committed copy after the outline or the grid changes
power-sources: $(SOURCES_BUILT)
	cp $(SOURCES_BUILT) signoff/power_sources.toml

# Every level from a clean checkout, then the whole sign-off
# SIGNOFF_ARGS can add --release or --record.
SIGNOFF_ARGS ?=

# The hand-off views need the sign-off run's parasitics, so they are written
# and checked against flat timing after it, and so are the clock targets
# that the Liberty view and the sign-off report carry.
# The project's own checks run first, and the sign-off runs whatever they
# found, so that both verdicts are seen. The recipe fails at its end if any
# step failed.
signoff: clock-finish previous-release $(SOURCES_BUILT) macro-views
	@failed=""; \
	$(MAKE) --no-print-directory -k equiv equiv-final checks || failed="$$failed own-checks"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory -j 4 views || failed="$$failed views"; \
	$(MAKE) --no-print-directory -k views-check check_abstract check_clock_targets clock-tree-report || failed="$$failed view-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The designed core clock tree at both corners, from the sign-off parasitics
# of the routed layout where a run left them, else extracted here, which
# reads lower than sign-off. A layout that has no tree fails.
CLOCK_REPORT_DIR ?= $(CLOCK_DIR)
CLOCK_REPORT_SPEF_DIR ?= build/signoff/bfs_tile-clock/parasitics

clock-tree-report: $(CLOCK_REPORT_DIR)/final.odb scripts/clock_tree_report.tcl
	@for corner in slow fast; do \
		spef=$(CLOCK_REPORT_SPEF_DIR)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
		[ -f $$spef ] || spef=""; \
		DEF=$(CLOCK_REPORT_DIR)/final.def CORNER=$$corner SPEF=$$spef REPORT=$(CLOCK_REPORT_DIR)/clock_tree_$$corner.txt \
			openroad -no_splash -exit scripts/clock_tree_report.tcl > $(CLOCK_REPORT_DIR)/clock_tree_$$corner.log 2>&1; \
		status=$$?; \
		grep '^clock_tree_report' $(CLOCK_REPORT_DIR)/clock_tree_$$corner.log; \
		[ $$status -eq 0 ] || exit $$status; \
	done

# Stage budget of the core clock tree from the Liberty and the layer RC,
# written into the specification
clock-budget: scripts/clock_budget.py
	python3 scripts/clock_budget.py --output doc/clock_budget.rst

# Hold the abstract to release 2.0's pins, outline and obstructions
check_abstract: $(VIEWS_DIR)/bfs_tile.lef $(PREVIOUS_DIR)/bfs_tile.lef scripts/compare_abstract.py
	python3 scripts/compare_abstract.py --reference $(PREVIOUS_DIR)/bfs_tile.lef $(VIEWS_DIR)/bfs_tile.lef

# Hold the late clock tree path of the Liberty view and the clock power of
# the sign-off run to the clock tree's targets
check_clock_targets: $(VIEWS_DIR)/bfs_tile_slow.lib scripts/check_clock_targets.py
	python3 scripts/check_clock_targets.py --liberty $(VIEWS_DIR)/bfs_tile_slow.lib --report $(SIGNOFF_DIR)/report.json

# Layout picture by unit
# KLayout reads the DEF that the layout stage writes beside the database, the
# released layout unless IMAGE_DIR names another.
IMAGE_DIR ?= $(CLOCK_DIR)
.PHONY: unit_image channel_image
unit_image: $(IMAGE_DIR)/units.png

$(IMAGE_DIR)/units.png: $(IMAGE_DIR)/final.odb flow/unit_image.py
	RESULT_DIR=$(abspath $(IMAGE_DIR)) klayout -zz -r flow/unit_image.py > $(IMAGE_DIR)/unit_image.log 2>&1 || { tail -20 $(IMAGE_DIR)/unit_image.log; exit 1; }
	grep '^unit_image: ' $(IMAGE_DIR)/unit_image.log
	convert $(IMAGE_DIR)/units_full.png -resize 560x +dither -colors 32 $@

# M5 and M6 around the sensor channel and the landing
CHANNEL_IMAGE_AREA := 150 185 215 215
channel_image: $(IMAGE_DIR)/channel.png

$(IMAGE_DIR)/channel.png: $(IMAGE_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_AREA="$(CHANNEL_IMAGE_AREA)" RESULT_DIR=$(abspath $(IMAGE_DIR)) \
		openroad -no_splash -exit flow/image.tcl > $(IMAGE_DIR)/image_area.log 2>&1 || { tail -20 $(IMAGE_DIR)/image_area.log; exit 1; }
	convert $(IMAGE_DIR)/final_area.png -resize 800x -colors 32 $@

# Continuous integration
# Every step runs even after another failed, and the last line counts them.
# Independent steps run side by side, at most CI_JOBS at a time, each with
# the thread count that its own target pins, so the results equal a serial
# run. Each step's output goes to build/ci/STEP.log.
CI_STEPS := ci-lock ci-function synth equiv clock-place ci-early ci-layout clock-finish \
	check_floorplan check_vt_share check_bumps check_routed check_port_nets check_channel equiv-final \
	scan-shift netlist-bist netlist-reset-x views-check-lef
CI_JOBS ?= 4
CI_DIR := build/ci

.PHONY: ci-lock ci-function ci-early ci-layout ci-prepare ci-steps

ci-lock:
	signoff lock

ci-function: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(SIGNOFF_JOBS)

ci-early: early

# Judge the macros and the supply connections of the placed layout
ci-layout: $(CLOCK_DIR)/place.odb macro-views
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -D layout=$(CLOCK_DIR)/place --out build/signoff-layout -j $(SIGNOFF_JOBS)

# Order of the steps
# The early sign-off starts once placement is done, and the second sign-off
# step of the placed layout waits for the functional one, to keep the cores
# in use near CI_JOBS times four.
ci-step-equiv ci-step-clock-place: ci-step-synth
ci-step-clock-finish ci-step-ci-early: ci-step-clock-place
ci-step-ci-layout: ci-step-clock-place ci-step-ci-function
ci-step-check_floorplan ci-step-check_vt_share ci-step-check_bumps ci-step-check_routed ci-step-check_port_nets ci-step-check_channel \
	ci-step-equiv-final ci-step-scan-shift ci-step-views-check-lef: ci-step-clock-finish
ci-step-netlist-bist: ci-step-scan-shift
ci-step-netlist-reset-x: ci-step-netlist-bist

# Run one step and keep its verdict, never stopping the others.
# A step whose earlier step failed is not run and counts as failed, since it
# would otherwise rebuild that step's files beside other steps doing the same.
ci-step-%: ci-prepare
	@start=$$(date +%s); \
	for needed in $(patsubst ci-step-%,%,$(filter ci-step-%,$^)); do \
	  if [ "$$(cat $(CI_DIR)/$$needed.status 2>/dev/null)" != passed ]; then \
	    echo failed > $(CI_DIR)/$*.status; echo "ci: $* FAILED, not run because $$needed failed"; exit 0; \
	  fi; \
	done; \
	if $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then \
	  echo passed > $(CI_DIR)/$*.status; echo "ci: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo failed > $(CI_DIR)/$*.status; echo "ci: $* FAILED in $$(( $$(date +%s) - start )) s, last lines of $(CI_DIR)/$*.log:"; \
	  tail -15 $(CI_DIR)/$*.log | sed 's/^/    /'; \
	fi

# Write the shared memory views once, ahead of the steps that read them
ci-prepare:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory macro-views

ci-steps: ci-step-ci-lock ci-step-synth ci-step-ci-function ci-step-clock-place ci-step-clock-finish ci-step-ci-early \
	$(foreach step,$(CI_STEPS),ci-step-$(step))

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps; \
	passed=0; failed=0; failed_steps=""; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; \
	  fi; \
	done; \
	echo "ci: all steps in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failed_steps"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

