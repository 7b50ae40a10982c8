# Timing across the hierarchy

TIMING_BUILD ?= build/timing
TIMING_THREADS ?= 2
# A flat session searches the worst path through each of its 3,584 tile pins, which takes
# about 80 minutes of the session on two threads.
TIMING_TIMEOUT ?= 10800
# Flat timing and the clock trees are judged at SS and FF. The views are compared with flat
# timing at TT as well, so the flat sessions also run there.
TIMING_CORNERS := slow fast
TIMING_MODEL_CORNERS := slow typical fast
TIMING_MODES := func shift

# Inputs, the final databases' by default
TIMING_TOP_NETLIST ?= build/csi_top/final/csi_top.v
TIMING_TILE_NETLIST ?= build/csi_tile/final/csi_tile.v
# ASAP7 has one set of extraction rules, so a level that writes no SPEF of each corner's own
# gives its single SPEF to every corner.
timing_spef = $(or $(wildcard build/$(1)/final/$(1)_$(2).spef),build/$(1)/final/$(1).spef)
TIMING_TOP_SPEF_slow ?= $(call timing_spef,csi_top,slow)
TIMING_TOP_SPEF_typical ?= $(call timing_spef,csi_top,typical)
TIMING_TOP_SPEF_fast ?= $(call timing_spef,csi_top,fast)
TIMING_TILE_SPEF_slow ?= $(call timing_spef,csi_tile,slow)
TIMING_TILE_SPEF_typical ?= $(call timing_spef,csi_tile,typical)
TIMING_TILE_SPEF_fast ?= $(call timing_spef,csi_tile,fast)
TIMING_TILE_LIBRARY_slow ?= build/csi_tile/views/csi_tile_slow.lib
TIMING_TILE_LIBRARY_typical ?= build/csi_tile/views/csi_tile_typical.lib
TIMING_TILE_LIBRARY_fast ?= build/csi_tile/views/csi_tile_fast.lib
# Early twins of the views, for hold, where the views stage writes them
TIMING_TILE_EARLY_LIBRARY_slow ?= $(wildcard build/csi_tile/views/csi_tile_slow_early.lib)
TIMING_TILE_EARLY_LIBRARY_typical ?= $(wildcard build/csi_tile/views/csi_tile_typical_early.lib)
TIMING_TILE_EARLY_LIBRARY_fast ?= $(wildcard build/csi_tile/views/csi_tile_fast_early.lib)

# Another folder of SDCs, for trials only
TIMING_CONSTRAINTS ?=

# Limits may be tightened here, for example --tile-skew 50; verdict.py refuses a looser one
TIMING_LIMITS ?=

TIMING_SESSIONS := $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(corner)-$(mode)))
TIMING_MODEL_SESSIONS := $(foreach corner,$(TIMING_MODEL_CORNERS),$(foreach mode,$(TIMING_MODES),$(corner)-$(mode)))
timing_corner = $(word 1,$(subst -, ,$(1)))
timing_mode = $(word 2,$(subst -, ,$(1)))

# Run one sta session, printing its progress lines
# $(1) script, $(2) results folder, $(3) environment
define timing_session
	@rm -rf $(2) $(2).log
	@mkdir -p $(2)
	@echo "timing: $(1) into $(2)"
	@start=$$(date +%s); \
	if ! env FLOW_HOME=$(FLOW_HOME) TIMING_OUT=$(2) TIMING_CONSTRAINTS=$(TIMING_CONSTRAINTS) $(3) timeout $(TIMING_TIMEOUT) \
	    sta -no_init -exit -threads $(TIMING_THREADS) scripts/timing/$(1) 2>&1 | tee $(2).log \
	    | grep --line-buffered -E '^(session|constraints|flat|model|clock|tile clock):|Error'; then \
	    tail -3 $(2).log | grep -v -E '^(session|constraints|flat|model|clock|tile clock):|Error' || true; \
	    echo "timing: $(1) failed after $$(( $$(date +%s) - start )) s, log $(2).log"; exit 1; \
	fi; \
	echo "timing: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Flat sessions, top and tiles with their parasitics
.PHONY: $(addprefix timing-flat-,$(TIMING_MODEL_SESSIONS))
$(addprefix timing-flat-,$(TIMING_MODEL_SESSIONS)): timing-flat-%:
	$(call timing_session,flat.tcl,$(TIMING_BUILD)/flat/$(subst -,_,$*),\
	    TIMING_CORNER=$(call timing_corner,$*) TIMING_MODE=$(call timing_mode,$*) \
	    TOP_NETLIST=$(TIMING_TOP_NETLIST) TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	    TOP_SPEF=$(TIMING_TOP_SPEF_$(call timing_corner,$*)) TILE_SPEF=$(TIMING_TILE_SPEF_$(call timing_corner,$*)))

# Model sessions, top on the tile's Liberty views
.PHONY: $(addprefix timing-model-,$(TIMING_MODEL_SESSIONS))
$(addprefix timing-model-,$(TIMING_MODEL_SESSIONS)): timing-model-%:
	$(call timing_session,model.tcl,$(TIMING_BUILD)/model/$(subst -,_,$*),\
	    TIMING_CORNER=$(call timing_corner,$*) TIMING_MODE=$(call timing_mode,$*) \
	    TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(TIMING_TOP_SPEF_$(call timing_corner,$*)) \
	    TILE_LIBRARY=$(TIMING_TILE_LIBRARY_$(call timing_corner,$*)) \
	    TILE_EARLY_LIBRARY=$(TIMING_TILE_EARLY_LIBRARY_$(call timing_corner,$*)))

# Tile sessions, the tile alone with its own constraints
.PHONY: $(addprefix timing-tile-,$(TIMING_SESSIONS))
$(addprefix timing-tile-,$(TIMING_SESSIONS)): timing-tile-%:
	$(call timing_session,tile_clock.tcl,$(TIMING_BUILD)/tile/$(subst -,_,$*),\
	    TIMING_CORNER=$(call timing_corner,$*) TIMING_MODE=$(call timing_mode,$*) \
	    TILE_NETLIST=$(TIMING_TILE_NETLIST) TILE_SPEF=$(TIMING_TILE_SPEF_$(call timing_corner,$*)))

TIMING_FLAT := $(addprefix timing-flat-,$(TIMING_SESSIONS))
TIMING_FLAT_MODEL := $(addprefix timing-flat-,$(TIMING_MODEL_SESSIONS))
TIMING_MODEL := $(addprefix timing-model-,$(TIMING_MODEL_SESSIONS))
TIMING_TILE := $(addprefix timing-tile-,$(TIMING_SESSIONS))
timing_verdict = python3 scripts/timing/verdict.py $(1) --build $(TIMING_BUILD) $(TIMING_LIMITS)

# Checks
# Each check reruns the sessions that it reads, one at a time.
.PHONY: flat-timing model-to-flat clock-check clock-check-tile project-checks-timing
flat-timing: $(TIMING_FLAT)
	@$(call timing_verdict,flat)

model-to-flat: $(TIMING_FLAT_MODEL) $(TIMING_MODEL)
	@$(call timing_verdict,model)

clock-check: $(TIMING_TILE) $(TIMING_FLAT)
	@$(call timing_verdict,clock)

# Tile clock tree alone, for a tile that is not yet routed
clock-check-tile: $(TIMING_TILE)
	@$(call timing_verdict,clock) --only-tile

# Every timing check, each judged even when another fails
project-checks-timing: $(TIMING_TILE) $(TIMING_FLAT_MODEL) $(TIMING_MODEL)
	@status=0; \
	$(call timing_verdict,flat) || status=1; \
	$(call timing_verdict,model) || status=1; \
	$(call timing_verdict,clock) || status=1; \
	if [ $$status -ne 0 ]; then echo "timing: project checks FAIL"; exit 1; fi; \
	echo "timing: project checks PASS"

# Netlist and parasitics estimated from a placed database
# For runs before extraction: make timing-estimate ESTIMATE_DATABASE=build/csi_tile/cts/csi_tile.odb
# ESTIMATE_OUT=build/timing/estimate/cts_tile writes cts_tile.v and cts_tile.spef.
.PHONY: timing-estimate
timing-estimate:
	@test -n "$(ESTIMATE_DATABASE)" -a -n "$(ESTIMATE_OUT)" || { echo "timing: set ESTIMATE_DATABASE and ESTIMATE_OUT"; exit 1; }
	@mkdir -p $(dir $(ESTIMATE_OUT))
	env FLOW_HOME=$(FLOW_HOME) ESTIMATE_DATABASE=$(ESTIMATE_DATABASE) ESTIMATE_OUT=$(ESTIMATE_OUT) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads $(TIMING_THREADS) scripts/timing/estimate.tcl > $(ESTIMATE_OUT).log 2>&1 \
	    || { tail -5 $(ESTIMATE_OUT).log; exit 1; }
	@tail -1 $(ESTIMATE_OUT).log
