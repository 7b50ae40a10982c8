# csi_tile functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low in sign-off only. The flow reads this file with scan_en free, so that the
# shift paths are timed at the functional period and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Each budget is the time spent outside the tile, counted from the mean clock arrival at the
# registers. A path between two tiles, or between the tile and a top register, must fit
# 1000 - 30 ps, so an output budget and the matching input budget add up to at least 970 ps
# plus the wire between the two pins.
set outside [at_mean_arrival clk]

# Chain from the west neighbour
# The word leaves the neighbour's east register (clock to output 60 ps at SS, port buffer 25 ps)
# and crosses a channel of at most 10 um (5 ps). 150 ps leaves 60 ps for the top's hop and
# east-edge registers, which are further away.
set_input_delay {*}$outside -max 150 [get_ports {chain_in_valid chain_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in_valid chain_in_data[*]}]

# Chain to the east neighbour
# The receiving tile keeps 1000 - 30 - 150 = 820 ps from its west pins to its own east
# register. 830 ps covers that and the channel, and leaves 140 ps from the chain register
# to the east pins, which is why the register sits at the east side.
set_output_delay {*}$outside -max 830 [get_ports {chain_out_valid chain_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out_valid chain_out_data[*]}]

# SRAM read data
# The top registers rd_out beside the tile's south pins, so the data comes from a flop
# (60 ps), a port buffer (25 ps) and at most 20 um of wire, as on the chain.
set_input_delay {*}$outside -max 150 [get_ports {mem_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mem_rdata[*]}]

# SRAM address, enables and write data
# These run without a top register to the macro's west-edge pins: up to 60 um of wire (50 ps),
# the macro's setup of 50 ps with its 10% derate (55 ps), its clock pin set 70 ps ahead of the
# registers (70 ps), five hold buffers (75 ps) and 50 ps of margin.
set sram_inputs [get_ports {mem_raddr[*] mem_ren mem_waddr[*] mem_wen mem_wdata[*]}]
set_output_delay {*}$outside -max 300 $sram_inputs
set_output_delay {*}$outside -min 0 $sram_inputs

# Loader and command broadcast
# One top register drives every tile, and the farthest tile is about 550 um from the loader at
# the west end. Half the period covers the register and a buffered trunk of that length.
set_input_delay {*}$outside -max 500 [get_ports {ld_* cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {ld_* cmd_*}]

# Status to the loader
# The loader at the west end registers both before its ready logic reads them. The budget gives
# 600 ps to the flight across the top and to that register's setup, which is more than they need.
set_output_delay {*}$outside -max 600 [get_ports {sts_ld_hold sts_slot_free[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sts_ld_hold sts_slot_free[*]}]

# Configuration, position and reset
# cfg_skip_fraction comes from a top register that changes only at the first beat of a report,
# tile_id is tied in the top, and rst_n comes from the top's reset register. They are timed
# as single-cycle paths with the broadcast budget all the same.
set_input_delay {*}$outside -max 500 [get_ports {cfg_skip_fraction[*] tile_id[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_skip_fraction[*] tile_id[*] rst_n}]

# Scan
# scan_in comes from the west neighbour's last flop of each chain and scan_out feeds the east
# neighbour's first, so the two halves of the cycle are split evenly.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
