# Control block miter
set rtl $::env(EQUIV_RTL)
set build $::env(EQUIV_BUILD)
set sources [list $rtl/csi_tile_pkg.sv $rtl/csi_tile_ctrl.sv]

# Read the RTL with its registers as ports
yosys read_slang --top csi_tile_ctrl -G CMUL_COUNT=1 --ignore-assertions {*}$sources
yosys proc
yosys opt_clean
yosys expose -dff csi_tile_ctrl
yosys rename csi_tile_ctrl rtl_ctrl

# Read the cell functions and the netlist's control block
foreach library $::env(EQUIV_LIBERTY) {
    yosys read_liberty -ignore_miss_func -ignore_miss_data_latch $library
}
yosys read_verilog $build/gate_ctrl.v
yosys read_verilog -formal $build/ctrl_miter.v

# Flatten the miter down to cell functions
yosys hierarchy -check -top ctrl_miter
yosys proc
yosys flatten
yosys delete t:\$scopeinfo
yosys opt_clean

# Stop on any cell that kept no function
yosys select -assert-none t:*_ASAP7_75t_*
yosys stat
yosys write_rtlil $build/ctrl_miter.il
