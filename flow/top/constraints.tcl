# Flow constraints

read_sdc $::env(TOP_SDC)

# time scan_en at the shift period
# Sign-off holds scan_en low in the functional mode, so its paths are judged
# at speed nowhere. The flow leaves it free for the hold repair of the shift
# paths, and gives its setup the 10 ns of a tester cycle, because scan_en
# changes only between shift and capture. Its hold is checked at edge 0 of
# each capture clock: -end counts the hold back in capture periods, so that
# the 10 clk periods at a clk flop and the 10 axi_aclk periods at an AXI flop
# both return to the launch edge. This stays out of the sign-off constraints.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -end -from [get_ports scan_en]

# bound the fanout
# Without a bound, repair drives scan_en and the resets through chains of
# buffers in series across the die instead of a tree.
set_max_fanout 24 [current_design]
