# Sacele-CSI build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PROJECT_ROOT := $(abspath .)
THREADS ?= 8
PYTHON_EXE ?= python3

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: help force
help:
	@echo "make ci              what CI runs: lock, design and bench, model tests, synthesis, tile placement, early sign-off, floorplan check"
	@echo "make tile-synth      tile synthesis (tile-floorplan, tile-scan, tile-place and tile-abstract follow)"
	@echo "make tile-check      floorplan and scan targets on the placed tile"
	@echo "make top-check       floorplan targets on the top after its power grid"
	@echo "make bench           signoff design and bench checks of both levels"
	@echo "make early           signoff --early on the placed tile and the synthesized top"
	@echo "make mutants         signoff mutants over the whole design"
	@echo "make model-test      the model's tests and the case check"

force:

# Record a stage's inputs by content
# A stage reruns when this checksum changes, so a file that is only touched reruns nothing.
define input_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile
TILE_BUILD := build/csi_tile
TILE_RTL ?= $(call design_files,designs/csi_tile.json)
TILE_SDC := constraints/csi_tile_func.sdc
TILE_ORFS := $(PROJECT_ROOT)/$(TILE_BUILD)/orfs
TILE_ORFS_RESULT := $(TILE_ORFS)/results/asap7/csi_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/csi_tile/config.mk WORK_HOME=$(TILE_ORFS) \
	PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(TILE_RTL))" DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RUN = env FLOW_DIR=$(PROJECT_ROOT)/flow BUILD_DIR=$(PROJECT_ROOT)/$(TILE_BUILD) \
	PROJECT_ROOT=$(PROJECT_ROOT) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
FLOW_LINES := ^(floorplan|pins|scan|place|cts|groute|route|eco|final|views|report|constraints|supplies|abstract|check):

# Run one of the tile's own stages, printing only the flow's own lines
define tile_stage
	@mkdir -p $(TILE_BUILD)/$(1)
	@echo "tile: $(1) started"
	@start=$$(date +%s); \
	if ! $(TILE_RUN) $(2) > $(TILE_BUILD)/$(1)/$(1).log 2>&1; then \
	    tail -30 $(TILE_BUILD)/$(1)/$(1).log; echo "tile: $(1) failed, log $(TILE_BUILD)/$(1)/$(1).log"; exit 1; \
	fi; \
	{ grep -E '$(FLOW_LINES)' $(TILE_BUILD)/$(1)/$(1).log || true; } | sed 's/^/tile: /'; \
	echo "tile: $(1) done in $$(( $$(date +%s) - start )) s, log $(TILE_BUILD)/$(1)/$(1).log"
endef

# Synthesis
$(TILE_BUILD)/synth/inputs.sha: $(TILE_RTL) $(TILE_SDC) flow/csi_tile/config.mk force
	$(input_key)

$(TILE_BUILD)/synth/csi_tile.v: $(TILE_BUILD)/synth/inputs.sha
	@echo "tile: synthesis started"
	@start=$$(date +%s); \
	$(TILE_ORFS_MAKE) clean_synth > /dev/null; \
	if ! $(TILE_ORFS_MAKE) $(TILE_ORFS_RESULT)/1_2_yosys.v > $(TILE_BUILD)/synth/synth.log 2>&1; then \
	    tail -30 $(TILE_BUILD)/synth/synth.log; echo "tile: synthesis failed, log $(TILE_BUILD)/synth/synth.log"; exit 1; \
	fi; \
	echo "tile: synthesis done in $$(( $$(date +%s) - start )) s, log $(TILE_BUILD)/synth/synth.log"
	@cp $(TILE_ORFS_RESULT)/1_2_yosys.v $@
	@cp $(TILE_ORFS)/reports/asap7/csi_tile/base/synth_stat.txt $(TILE_BUILD)/synth/synth_stat.txt
	@python3 scripts/synth_summary.py $(TILE_BUILD)/synth/synth_stat.txt 26000 | sed 's/^/tile: /'

# Floorplan, pins, taps and power grid
$(TILE_BUILD)/floorplan/inputs.sha: $(TILE_BUILD)/synth/csi_tile.v flow/csi_tile/floorplan.tcl flow/csi_tile/pins.tcl \
		flow/csi_tile/pdn.tcl flow/csi_tile/settings.tcl flow/common/platform.tcl force
	$(input_key)

$(TILE_BUILD)/floorplan/csi_tile.odb: $(TILE_BUILD)/floorplan/inputs.sha
	$(call tile_stage,floorplan,flow/csi_tile/floorplan.tcl)

# Scan flop swap
$(TILE_BUILD)/scan/inputs.sha: $(TILE_BUILD)/floorplan/csi_tile.odb flow/csi_tile/scan.tcl flow/common/scan_swap.tcl force
	$(input_key)

$(TILE_BUILD)/scan/csi_tile.odb: $(TILE_BUILD)/scan/inputs.sha
	$(call tile_stage,scan,flow/csi_tile/scan.tcl)

# Global placement, scan stitching, repair and legalization
$(TILE_BUILD)/place/inputs.sha: $(TILE_BUILD)/scan/csi_tile.odb $(TILE_SDC) flow/csi_tile/place.tcl flow/csi_tile/settings.tcl \
		flow/common/scan_stitch.tcl flow/common/platform.tcl flow/common/constraints.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/parasitics.tcl force
	$(input_key)

$(TILE_BUILD)/place/csi_tile.odb: $(TILE_BUILD)/place/inputs.sha
	$(call tile_stage,place,flow/csi_tile/place.tcl)

# Abstract for the top
$(TILE_BUILD)/abstract/inputs.sha: $(TILE_BUILD)/place/csi_tile.odb flow/csi_tile/abstract.tcl force
	$(input_key)

$(TILE_BUILD)/csi_tile.lef: $(TILE_BUILD)/abstract/inputs.sha
	$(call tile_stage,abstract,flow/csi_tile/abstract.tcl)

# Clock tree, then setup and hold repair at both corners
TILE_TIMING := $(TILE_SDC) flow/csi_tile/timing.tcl flow/csi_tile/settings.tcl flow/csi_tile/route_settings.tcl flow/common/platform.tcl \
	flow/common/constraints.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/parasitics.tcl

$(TILE_BUILD)/cts/inputs.sha: $(TILE_BUILD)/place/csi_tile.odb flow/csi_tile/cts.tcl $(TILE_TIMING) force
	$(input_key)

$(TILE_BUILD)/cts/csi_tile.odb: $(TILE_BUILD)/cts/inputs.sha
	$(call tile_stage,cts,flow/csi_tile/cts.tcl)

# Global route and repair
$(TILE_BUILD)/groute/inputs.sha: $(TILE_BUILD)/cts/csi_tile.odb flow/csi_tile/groute.tcl $(TILE_TIMING) force
	$(input_key)

$(TILE_BUILD)/groute/csi_tile.odb: $(TILE_BUILD)/groute/inputs.sha
	$(call tile_stage,groute,flow/csi_tile/groute.tcl)

# Fill and detailed route
$(TILE_BUILD)/route/inputs.sha: $(TILE_BUILD)/groute/csi_tile.odb flow/csi_tile/droute.tcl flow/csi_tile/route_settings.tcl force
	$(input_key)

$(TILE_BUILD)/route/csi_tile.odb: $(TILE_BUILD)/route/inputs.sha
	$(call tile_stage,route,flow/csi_tile/droute.tcl)

# Timing ECO on the routed database
# The routed database is extracted in a session of its own, since extraction drops the router's
# patches from the database that it works on.
$(TILE_BUILD)/eco/inputs.sha: $(TILE_BUILD)/route/csi_tile.odb flow/csi_tile/extract.tcl flow/csi_tile/eco.tcl $(TILE_TIMING) force
	$(input_key)

$(TILE_BUILD)/eco/csi_tile.odb: $(TILE_BUILD)/eco/inputs.sha
	$(call tile_stage,extract,flow/csi_tile/extract.tcl)
	$(call tile_stage,eco,flow/csi_tile/eco.tcl)

# Final database, netlist and parasitics
$(TILE_BUILD)/final/inputs.sha: $(TILE_BUILD)/eco/csi_tile.odb flow/csi_tile/final.tcl flow/common/clock_report.tcl $(TILE_TIMING) force
	$(input_key)

$(TILE_BUILD)/final/csi_tile.odb: $(TILE_BUILD)/final/inputs.sha
	$(call tile_stage,final,flow/csi_tile/final.tcl)

# GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so it is written there.
TILE_GDS_CELLS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(TILE_BUILD)/final/csi_tile.gds: $(TILE_BUILD)/final/csi_tile.odb
	@echo "tile: gds started"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TILE_BUILD)/final/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)/final \
	    > $(TILE_BUILD)/final/gds.log 2>&1
	klayout -zz -rd design_name=csi_tile -rd in_def=$(TILE_BUILD)/final/csi_tile.def -rd in_files="$(TILE_GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(TILE_BUILD)/final/csi_tile.new.gds -rd tech_file=$(TILE_BUILD)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_BUILD)/final/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/final/gds.log; exit 1; }
	@mv $(TILE_BUILD)/final/csi_tile.new.gds $@
	@echo "tile: gds done, log $(TILE_BUILD)/final/gds.log"

# Timing views, abstract and constraints
# Each corner's Liberty view is written in a session of its own.
TILE_VIEWS := $(foreach corner,slow typical fast,$(TILE_BUILD)/views/csi_tile_$(corner).lib)

$(TILE_BUILD)/views/inputs.sha: $(TILE_BUILD)/final/csi_tile.odb flow/csi_tile/views.tcl $(TILE_TIMING) force
	$(input_key)

$(TILE_BUILD)/views/csi_tile_%.lib: $(TILE_BUILD)/views/inputs.sha
	@echo "tile: $* view started"
	@if ! env VIEW_CORNER=$* $(TILE_RUN) flow/csi_tile/views.tcl > $(TILE_BUILD)/views/$*.log 2>&1; then \
	    tail -20 $(TILE_BUILD)/views/$*.log; echo "tile: $* view failed"; exit 1; fi
	@grep -E '^views:' $(TILE_BUILD)/views/$*.log | sed 's/^/tile: /'

tile-groute: $(TILE_BUILD)/groute/csi_tile.odb
tile-eco: $(TILE_BUILD)/eco/csi_tile.odb
.PHONY: tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-views tile
tile-cts: $(TILE_BUILD)/cts/csi_tile.odb
tile-route: $(TILE_BUILD)/route/csi_tile.odb
tile-final: $(TILE_BUILD)/final/csi_tile.odb
tile-gds: $(TILE_BUILD)/final/csi_tile.gds
tile-views: $(TILE_VIEWS)
tile: tile-gds tile-views

# Floorplan and scan targets
$(TILE_BUILD)/check/floorplan.rpt: $(TILE_BUILD)/place/csi_tile.odb scripts/check_floorplan.tcl flow/csi_tile/settings.tcl force
	@mkdir -p $(@D)
	@echo "tile: floorplan check started"
	@if ! env QT_QPA_PLATFORM=offscreen CHECK_LEVEL=tile CHECK_DATABASE=$(TILE_BUILD)/place/csi_tile.odb \
	    CHECK_SETTINGS=flow/csi_tile/settings.tcl openroad -no_init -exit scripts/check_floorplan.tcl > $@.log 2>&1; then \
	    grep -E '^check:' $@.log | sed 's/^/tile: /'; tail -5 $@.log; echo "tile: floorplan check failed, log $@.log"; exit 1; \
	fi
	@grep -E '^check:' $@.log | tee $@ | sed 's/^/tile: /'

.PHONY: tile-synth tile-floorplan tile-scan tile-place tile-abstract tile-check
tile-synth: $(TILE_BUILD)/synth/csi_tile.v
tile-floorplan: $(TILE_BUILD)/floorplan/csi_tile.odb
tile-scan: $(TILE_BUILD)/scan/csi_tile.odb
tile-place: $(TILE_BUILD)/place/csi_tile.odb
tile-abstract: $(TILE_BUILD)/csi_tile.lef
tile-check: $(TILE_BUILD)/check/floorplan.rpt

# Layout pictures for the documents
# Generated by flow/csi_tile/picture.tcl and scripts/shrink_png.py from the placed and the final tile.
.PHONY: tile-picture
tile-picture: $(TILE_BUILD)/place/csi_tile.odb $(TILE_BUILD)/final/csi_tile.odb
	PICTURE_STAGE=place $(TILE_RUN) flow/csi_tile/picture.tcl > $(TILE_BUILD)/picture.log 2>&1
	python3 scripts/shrink_png.py $(TILE_BUILD)/csi_tile_place_full.png doc/images/csi_tile_place.png 2
	PICTURE_STAGE=final $(TILE_RUN) flow/csi_tile/picture.tcl >> $(TILE_BUILD)/picture.log 2>&1
	python3 scripts/shrink_png.py $(TILE_BUILD)/csi_tile_final_full.png doc/images/csi_tile_route.png 2

# Top
# The top's synthesis and physical stages are in flow/top/top.mk.
-include flow/top/top.mk

# Top floorplan targets
# The check reads the top's database after its power grid, where the tiles, the keep-out and the
# SRAMs are all placed.
build/check/top_floorplan.rpt: top-pdn scripts/check_floorplan.tcl force
	@mkdir -p $(@D)
	@echo "top: floorplan check started"
	@if ! env QT_QPA_PLATFORM=offscreen CHECK_LEVEL=top CHECK_DATABASE=$(TOP_BUILD)/4_pdn.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $@.log 2>&1; then \
	    grep -E '^check:' $@.log | sed 's/^/top: /'; tail -5 $@.log; echo "top: floorplan check failed, log $@.log"; exit 1; \
	fi
	@grep -E '^check:' $@.log | tee $@ | sed 's/^/top: /'

.PHONY: top-check
top-check: build/check/top_floorplan.rpt

# Project checks beside sign-off
# Scan shift and four-state simulations, physical targets, and timing across the hierarchy.
-include tests/scan/scan.mk
include tests/equiv/equiv.mk
-include scripts/timing/timing.mk

# Sign-off
SIGNOFF_THREADS ?= 4
BENCH_CHECKS := lock,design,bench,coverage
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) 2>&1 | sed -u 's/^/$(1): /'

.PHONY: lock bench bench-tile bench-top early early-tile early-top mutants mutants-top
lock:
	signoff lock

bench-tile:
	$(call signoff_run,csi_tile,--only $(BENCH_CHECKS) --out build/signoff/csi_tile.bench)

bench-top:
	$(call signoff_run,csi_top,--only $(BENCH_CHECKS) --out build/signoff/csi_top.bench)

bench: bench-tile bench-top

# Mutants of every module, drawn over the whole design from the top
# The draw reads the top's synthesized netlist to find the control logic.
mutants-top: top-synth
	$(call signoff_run,csi_top,--only mutants --out build/signoff/csi_top.mutants)

mutants: mutants-top

early-tile: $(TILE_BUILD)/place/csi_tile.odb
	$(call signoff_run,csi_tile,--early $(TILE_BUILD)/place/csi_tile.odb)

early-top: top-synth
	$(call signoff_run,csi_top,--early $(TOP_NETLIST))

early: early-tile early-top

# Full sign-off
# Rebuilds both levels to GDS from the checkout, runs the sign-off of each level, then the
# project's own checks. The tile comes first, since the top reads its views and GDS.
.PHONY: signoff signoff-tile signoff-top
signoff-tile: tile
	$(call signoff_run,csi_tile,)

signoff-top: tile top-gds
	$(call signoff_run,csi_top,)

signoff:
	$(MAKE) --no-print-directory tile
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory -k signoff-tile signoff-top project-checks-physical project-checks-timing

# Model
# The model's tests need NumPy and pytest in one interpreter; .ci/run names
# the one that has both.
MODEL_PYTHON ?= python3
.PHONY: model-test
model-test:
	$(MODEL_PYTHON) -m pytest -q model
	$(MODEL_PYTHON) model/gen_cases.py --check

# Continuous integration
# Synthesis of both levels runs beside the benches, then the tile is placed with every thread,
# then the early sign-off of both levels runs beside the floorplan checks and the top's
# floorplan. The thread counts add up to eight in each phase.
.PHONY: ci
ci:
	@echo "ci: lock"
	signoff lock
	@echo "ci: model tests"
	$(MAKE) --no-print-directory model-test
	@echo "ci: benches and synthesis"
	$(MAKE) --no-print-directory -j4 SIGNOFF_THREADS=3 bench-tile bench-top tile-synth top-synth
	@echo "ci: tile through global placement"
	$(MAKE) --no-print-directory tile-abstract
	@echo "ci: early sign-off and floorplan checks"
	$(MAKE) --no-print-directory -j4 SIGNOFF_THREADS=4 early-tile early-top tile-check top-check mutants-top
	@echo "ci: passed"
