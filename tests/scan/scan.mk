# Project checks beside sign-off

SCAN_THREADS ?= 2
SCAN_TILE_NETLIST ?= build/csi_tile/final/csi_tile.v
SCAN_TOP_NETLIST ?= build/csi_top/final/csi_top.v

# A database in place of a netlist
# Set SCAN_TILE_DATABASE or SCAN_TOP_DATABASE to an .odb, and the check writes its netlist first.
SCAN_TILE_DATABASE ?=
SCAN_TOP_DATABASE ?=
scan_tile_input = $(if $(SCAN_TILE_DATABASE),--$(1)database $(SCAN_TILE_DATABASE),--$(1)netlist $(SCAN_TILE_NETLIST))
scan_top_input = $(if $(SCAN_TOP_DATABASE),--database $(SCAN_TOP_DATABASE),--netlist $(SCAN_TOP_NETLIST))

.PHONY: scan-tile scan-top four-state targets-check project-checks-physical

# Scan shift through the tile's four chains
scan-tile:
	@echo "scan-tile: started"
	@python3 tests/scan/scan_shift.py --level tile $(call scan_tile_input,) --threads $(SCAN_THREADS) \
	    --build build/scan 2>&1 | sed -u 's/^/scan-tile: /' || { echo "scan-tile: FAIL"; exit 1; }

# Scan shift through the top's six chains, 0 to 3 across the eight tiles
scan-top:
	@echo "scan-top: started"
	@python3 tests/scan/scan_shift.py --level top $(scan_top_input) $(call scan_tile_input,tile-) \
	    --threads $(SCAN_THREADS) --build build/scan 2>&1 | sed -u 's/^/scan-top: /' || { echo "scan-top: FAIL"; exit 1; }

# Four-state reset simulation on Icarus
FOUR_STATE_TIMEOUT ?= 1200
four-state:
	@echo "four-state: started"
	@timeout $(FOUR_STATE_TIMEOUT) bash tests/four_state/run.sh 2>&1 | sed -u 's/^/four-state: /' \
	    || { echo "four-state: FAIL"; exit 1; }

# Physical targets that sign-off does not judge
TARGETS_TILE_DATABASE ?= build/csi_tile/final/csi_tile.odb
TARGETS_TOP_DATABASE ?= build/csi_top/final/csi_top.odb
TARGETS_TILE_REPORT ?= build/signoff/csi_tile/report.json
TARGETS_TOP_REPORT ?= build/signoff/csi_top/report.json
targets_run = env QT_QPA_PLATFORM=offscreen TARGETS_LEVEL=$(1) TARGETS_DATABASE=$(2) \
	openroad -no_init -exit scripts/check_targets.tcl > build/targets/$(1).log 2>&1

targets-check:
	@mkdir -p build/targets
	@echo "targets-check: started"
	@status=0; \
	for level in tile top; do \
	    if [ $$level = tile ]; then database=$(TARGETS_TILE_DATABASE); else database=$(TARGETS_TOP_DATABASE); fi; \
	    if ! $(call targets_run,$$level,$$database); then status=1; fi; \
	    { grep -E '^targets:' build/targets/$$level.log || true; } | sed 's/^/targets-check: /'; \
	    if ! grep -q '^targets: all physical targets met' build/targets/$$level.log; then \
	        status=1; tail -1 build/targets/$$level.log | sed 's/^/targets-check: /'; \
	    fi; \
	done; \
	if ! python3 scripts/check_ir_split.py --tile $(TARGETS_TILE_REPORT) --top $(TARGETS_TOP_REPORT) \
	    | sed 's/^/targets-check: /'; then status=1; fi; \
	if [ $$status = 0 ]; then echo "targets-check: PASS"; else echo "targets-check: FAIL"; exit 1; fi

# Every check above
project-checks-physical: scan-tile scan-top four-state targets-check rtl-ctrl-proof
	@echo "project-checks-physical: PASS"
