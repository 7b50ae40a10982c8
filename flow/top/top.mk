# csi_top flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := build/csi_top
TOP_ROOT := $(abspath .)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_THREADS := 8
TOP_SDC := constraints/csi_top_func.sdc
TOP_VERILOG := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/csi_top.json"))["files"]))')

# Tile abstract
# The placed tile's abstract is used once it exists, otherwise a placeholder
# drawn from the planned tile size.
TOP_TILE_ABSTRACT := $(firstword $(shell grep -ls '^MACRO csi_tile' $$(find -L build/csi_tile -name '*.lef' 2>/dev/null) 2>/dev/null))
TOP_TILE_LEF := $(or $(TOP_TILE_ABSTRACT),$(TOP_BUILD)/tile/csi_tile.lef)

# Tile timing views
# Placement times the tile by its slow view once the tile's flow has written
# one. The clock tree and every later stage need both corners' views.
TOP_TILE_VIEWS := build/csi_tile/views
TOP_TILE_LIB := $(wildcard $(TOP_TILE_VIEWS)/csi_tile_slow.lib)
TOP_TILE_CORNERS := $(foreach corner,slow fast,$(TOP_TILE_VIEWS)/csi_tile_$(corner).lib \
	$(TOP_TILE_VIEWS)/csi_tile_$(corner)_early.lib) $(TOP_TILE_VIEWS)/csi_tile_slow_clock.txt
TOP_TILE_GDS := build/csi_tile/final/csi_tile.gds

# The abstract enters the floorplan's checksum but is no prerequisite, so
# that the top's targets never start the tile's own stages.
TOP_TILE_PLACEHOLDER := $(if $(TOP_TILE_ABSTRACT),,$(TOP_TILE_LEF))

$(TOP_BUILD)/tile/csi_tile.lef: flow/top/tile_placeholder_lef.py
	@mkdir -p $(@D)
	python3 $< $@

# Stage inputs
# Each stage depends on a checksum of its inputs, rewritten only when the
# content changes, so that a touched but unchanged file reruns nothing.
.PHONY: top-force
top-force:

define top_checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out top-force,$^) $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

TOP_RUN = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM) TOP_BUILD=$(TOP_ROOT)/$(TOP_BUILD) \
	TOP_NETLIST=$(TOP_ROOT)/$(TOP_NETLIST) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) TOP_TILE_VIEWS=$(TOP_ROOT)/$(TOP_TILE_VIEWS) \
	TOP_SDC=$(TOP_ROOT)/$(TOP_SDC) TOP_TRIAL_ROUTE=$(TOP_TRIAL_ROUTE) TOP_ECO=$(TOP_ECO) TOP_FINAL_SOURCE=$(TOP_FINAL_SOURCE) \
	openroad -no_init -exit -threads $(TOP_THREADS)

define top_stage
	@echo "top: $(1) started"
	@start=$$(date +%s); \
	$(TOP_RUN) -log $(TOP_BUILD)/$(1).log flow/top/$(1).tcl > $(TOP_BUILD)/$(1).out 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(1).out; exit 1; }; \
	echo "top: $(1) done in $$(( $$(date +%s) - start )) s, log $(TOP_BUILD)/$(1).log"
endef

# Synthesis
TOP_ORFS := $(TOP_ROOT)/$(TOP_BUILD)/orfs
TOP_NETLIST := $(TOP_BUILD)/orfs/results/asap7/csi_top/base/1_2_yosys.v
TOP_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
	VERILOG_FILES="$(addprefix $(TOP_ROOT)/,$(TOP_VERILOG))" SDC_FILE=$(TOP_ROOT)/$(TOP_SDC) \
	TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

$(TOP_BUILD)/synth.inputs: $(TOP_VERILOG) $(TOP_SDC) flow/top/config.mk flow/top/synth_canonicalize.tcl top-force
	$(top_checksum)

$(TOP_NETLIST): $(TOP_BUILD)/synth.inputs
	@echo "top: synthesis started"
	@start=$$(date +%s); \
	$(TOP_ORFS_MAKE) clean_synth > /dev/null && \
	$(TOP_ORFS_MAKE) $(TOP_ORFS)/results/asap7/csi_top/base/1_2_yosys.v > $(TOP_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/synth.log; exit 1; }; \
	echo "top: synthesis done in $$(( $$(date +%s) - start )) s, log $(TOP_BUILD)/synth.log"
	@grep -A3 "Chip area for top module" $(TOP_ORFS)/reports/asap7/csi_top/base/synth_stat.txt | head -4

# Floorplan, macros, pins and power grid
$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TOP_TILE_PLACEHOLDER) flow/top/floorplan.tcl flow/top/libraries.tcl top-force
	$(call top_checksum,$(TOP_TILE_ABSTRACT))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_stage,floorplan)

$(TOP_BUILD)/macros.inputs: $(TOP_BUILD)/1_floorplan.odb flow/top/macros.tcl flow/top/libraries.tcl top-force
	$(top_checksum)

$(TOP_BUILD)/2_macros.odb: $(TOP_BUILD)/macros.inputs
	$(call top_stage,macros)

$(TOP_BUILD)/pins.inputs: $(TOP_BUILD)/2_macros.odb flow/top/pins.tcl flow/top/libraries.tcl top-force
	$(top_checksum)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/pins.inputs
	$(call top_stage,pins)

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/3_pins.odb flow/top/pdn.tcl flow/top/libraries.tcl top-force
	$(top_checksum)

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top_stage,pdn)

# Placement
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/4_pdn.odb $(TOP_SDC) flow/top/place.tcl flow/top/libraries.tcl flow/top/constraints.tcl \
		flow/common/scan_swap.tcl flow/common/scan_stitch.tcl top-force
	$(call top_checksum,$(TOP_TILE_LIB))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.inputs
	$(call top_stage,place)
	@sed -n '1p;/^placed cells/,$$p' $(TOP_BUILD)/place.rpt | sed 's/^/top: /'

$(TOP_BUILD)/route_check.inputs: $(TOP_BUILD)/5_place.odb flow/top/route_check.tcl flow/top/libraries.tcl flow/top/constraints.tcl top-force
	$(top_checksum)

$(TOP_BUILD)/route_check.rpt: $(TOP_BUILD)/route_check.inputs
	$(call top_stage,route_check)
	@sed 's/^/top: /' $@

# Clock tree and its repair
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/5_place.odb $(TOP_SDC) flow/top/cts.tcl flow/top/corners.tcl flow/top/constraints.tcl flow/top/regions.tcl top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_stage,cts)
	@grep "^cts:" $(TOP_BUILD)/cts.log | sed 's/^/top: /'

# Global and detailed routing
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/6_cts.odb $(TOP_SDC) flow/top/route.tcl flow/top/corners.tcl flow/top/constraints.tcl flow/top/regions.tcl top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/7_global.odb: $(TOP_BUILD)/route.inputs
	$(call top_stage,route)

$(TOP_BUILD)/repair.inputs: $(TOP_BUILD)/7_global.odb flow/top/repair.tcl flow/top/corners.tcl flow/top/constraints.tcl flow/top/regions.tcl top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/7_repair.odb: $(TOP_BUILD)/repair.inputs
	$(call top_stage,repair)
	@grep "^repair:" $(TOP_BUILD)/repair.log | sed 's/^/top: /'

$(TOP_BUILD)/droute.inputs: $(TOP_BUILD)/7_repair.odb flow/top/droute.tcl flow/top/corners.tcl top-force
	$(top_checksum)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/droute.inputs
	$(call top_stage,droute)

# Hand-off views
# The hand-off starts from the ECO stage's database, or from the routed one
# with TOP_ECO=0. The ECO stage repairs on the routed wires' extraction and
# routes the whole top again from guides (40 minutes on top_eco_2). On
# top_route_13 it took hold at FF from -14.2 to +8.4 ps and the setup TNS
# at SS from -1,189 to -547 ps, while the worst setup path moved from -67.8
# to -79.7 ps.
TOP_ECO ?= 1
TOP_FINAL_SOURCE := $(if $(filter 0,$(TOP_ECO)),8_route,9_swap)

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb $(TOP_SDC) flow/top/final.tcl flow/top/corners.tcl flow/top/constraints.tcl top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/final/csi_top.def: $(TOP_BUILD)/final.inputs
	$(call top_stage,final)
	@grep "^final:" $(TOP_BUILD)/final.log | sed 's/^/top: /'

# Merge the layout with the cells, the tile and the memories
# The kit has no layout of the memories, so their cells stay empty. The tile's
# layout must be there.
TOP_GDS_INPUTS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,fakeregfile_128x64 fakeram_256x64 fakeram7_64x28,$(TOP_PLATFORM)/lef/$(memory).lef) \
	$(abspath $(TOP_TILE_LEF))

$(TOP_BUILD)/final/csi_top.gds: $(TOP_BUILD)/final/csi_top.def $(wildcard $(TOP_TILE_GDS))
	@test -f $(TOP_TILE_GDS) || { echo "top: no tile layout $(TOP_TILE_GDS)"; exit 1; }
	@echo "top: layout merge started"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final/csi_top.lyt --lef-files $(TOP_LEFS) \
	  --reference-dir $(TOP_ROOT)/$(TOP_BUILD)/final > $(TOP_BUILD)/gds.log
	@env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=csi_top \
	  -rd in_def=$(TOP_ROOT)/$(TOP_BUILD)/final/csi_top.def -rd in_files="$(TOP_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(TOP_ROOT)/$@ -rd tech_file=$(TOP_ROOT)/$(TOP_BUILD)/final/csi_top.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR" $(TOP_BUILD)/gds.log | sed 's/^/top: /' || true
	@echo "top: layout merge done, $@"

.PHONY: top-synth top-floorplan top-macros top-pins top-pdn top-place top-route-check
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/4_pdn.odb
top-macros: $(TOP_BUILD)/2_macros.odb
top-pins: $(TOP_BUILD)/3_pins.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-route-check: $(TOP_BUILD)/route_check.rpt

.PHONY: top-cts top-groute top-repair top-route top-final top-gds
top-cts: $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_global.odb
top-repair: $(TOP_BUILD)/7_repair.odb
top-route: $(TOP_BUILD)/8_route.odb
top-final: $(TOP_BUILD)/final/csi_top.def
top-gds: $(TOP_BUILD)/final/csi_top.gds

# Hand-off picture for the documents
# Drawn by flow/top/final.tcl and shrunk by scripts/shrink_png.py.
.PHONY: top-picture
top-picture: $(TOP_BUILD)/final/csi_top.def
	python3 scripts/shrink_png.py $(TOP_BUILD)/final/csi_top_final.png doc/images/csi_top_final.png 2

# Timing ECO on the routed top
# It extracts the routed wires itself, and the hand-off stage starts from
# its database.
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/8_route.odb flow/top/eco.tcl flow/top/corners.tcl \
		flow/top/constraints.tcl flow/top/regions.tcl flow/top/netcheck.tcl top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/eco.inputs
	$(call top_stage,eco)
	@grep "^eco:" $(TOP_BUILD)/eco.log | sed 's/^/top: /'

# Routing fix after the ECO stage
# It sizes drivers whose nets came out over the slew limit on the routed
# wires, routes again around them and the violations that the ECO stage's
# detailed route left, and swaps cells on paths that miss setup to SLVT.
$(TOP_BUILD)/fix.inputs: $(TOP_BUILD)/9_eco.odb flow/top/fix_size.tcl flow/top/fix.tcl flow/top/fix_apply.tcl flow/top/corners.tcl \
  flow/top/netcheck.tcl flow/top/vtswap.tcl flow/top/constraints.tcl $(TOP_SDC) top-force
	$(top_checksum)

$(TOP_BUILD)/9_fix.odb: $(TOP_BUILD)/fix.inputs
	$(call top_stage,fix_size)
	@grep "^fix_size:\|^slew repair:" $(TOP_BUILD)/fix_size.log | sed 's/^/top: /'
	$(call top_stage,fix)
	@grep "^fix:" $(TOP_BUILD)/fix.log | sed 's/^/top: /'
	$(call top_stage,fix_apply)
	@grep "^fix_apply:" $(TOP_BUILD)/fix_apply.log | sed 's/^/top: /'

# Port-register skew after the fix stage
# It swaps the ECO stage's useful-skew buffers to SLVT where their flops lie
# more than 45 ps after clk's mean on the fix stage's wires (sign-off bounds
# the port registers at 50 ps), and moves no wire.
$(TOP_BUILD)/skew.inputs: $(TOP_BUILD)/9_fix.odb flow/top/skew.tcl flow/top/clockpins.tcl flow/top/corners.tcl \
  flow/top/constraints.tcl $(TOP_SDC) top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/9_skew.odb: $(TOP_BUILD)/skew.inputs
	$(call top_stage,skew)
	@grep "^skew:" $(TOP_BUILD)/skew.log | sed 's/^/top: /'

# Setup swap at the slow corner alone, hold at the fast corner alone
# The stages before time both corners in one session, which moves the
# reference of the port budgets. This one swaps cells to SLVT on what sign-off
# would read short, one corner a session, and moves no wire.
$(TOP_BUILD)/swap.inputs: $(TOP_BUILD)/9_skew.odb flow/top/swap.tcl flow/top/swap_apply.tcl flow/top/swap_report.tcl flow/top/one_corner.tcl \
  flow/top/vtswap.tcl flow/top/constraints.tcl $(TOP_SDC) top-force
	$(call top_checksum,$(TOP_TILE_CORNERS))

$(TOP_BUILD)/9_swap.odb: $(TOP_BUILD)/swap.inputs
	$(call top_stage,swap)
	@grep "^swap:" $(TOP_BUILD)/swap.log | sed 's/^/top: /'
	$(call top_stage,swap_apply)
	@grep "^swap_apply:" $(TOP_BUILD)/swap_apply.log | sed 's/^/top: /'
	$(call top_stage,swap_report)
	@grep "^swap:" $(TOP_BUILD)/swap_report.log | sed 's/^/top: /'

.PHONY: top-eco top-fix top-skew top-swap
top-eco: $(TOP_BUILD)/9_eco.odb
top-fix: $(TOP_BUILD)/9_fix.odb
top-skew: $(TOP_BUILD)/9_skew.odb
top-swap: $(TOP_BUILD)/9_swap.odb
