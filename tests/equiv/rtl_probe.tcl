# Control block RTL probe
set rtl $::env(EQUIV_RTL)
set build $::env(EQUIV_BUILD)
set sources [list $rtl/csi_tile_pkg.sv $rtl/csi_tile_ctrl.sv]

# Read the control block at the tile's CMUL_COUNT
yosys read_slang --top csi_tile_ctrl -G CMUL_COUNT=1 --ignore-assertions {*}$sources

# List the ports and registers
yosys proc
yosys opt_clean
yosys expose -dff csi_tile_ctrl
yosys write_json $build/rtl_ports.json

# Recode the state machines as synthesis does
# These are the steps of synth's coarse script up to fsm, so the encoding file gives the same
# state codes that the tile's synthesis chose. The proof fails if it does not.
yosys design -reset
yosys read_slang --top csi_tile_ctrl -G CMUL_COUNT=1 --ignore-assertions {*}$sources
yosys hierarchy -check -top csi_tile_ctrl
yosys proc
yosys check
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm -encfile $build/fsm_encoding.txt
