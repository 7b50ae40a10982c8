# Control block proof against the RTL

EQUIV_NETLIST ?=
EQUIV_BUILD ?= build/equiv
EQUIV_TIMEOUT ?= 600
EQUIV_OPTIONS ?=

.PHONY: rtl-ctrl-proof

# Induction proof of u_ctrl in the synthesized tile
# The netlist defaults to files.synth of signoff/csi_tile.toml.
rtl-ctrl-proof:
	@echo "rtl-ctrl-proof: started"
	@python3 tests/equiv/ctrl_proof.py $(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)) --build $(EQUIV_BUILD) \
	    --timeout $(EQUIV_TIMEOUT) $(EQUIV_OPTIONS) 2>&1 | sed -u 's/^/rtl-ctrl-proof: /' \
	    || { echo "rtl-ctrl-proof: FAIL"; exit 1; }
