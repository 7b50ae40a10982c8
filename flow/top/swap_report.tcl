# Top setup swap, last session: setup of the swapped database at SS

set build $::env(TOP_BUILD)
set ::env(TOP_CORNER) slow
read_db $build/9_swap.odb
source [file join [file dirname [info script]] one_corner.tcl]
read_spef $build/fix/route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# report with the port budgets counted afresh
# The swaps move some registers' clock arrival (the clock gates' own), so
# the register nearest the mean, which the port budgets count from, is found
# again here as sign-off finds it.
set report $build/swap.rpt
set file [open $report w]
puts $file [format "swap: setup WNS %.1f ps, TNS %.1f ps at the slow corner alone" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
puts [exec head -1 $report]
