# Top setup swap at the slow corner alone
#
# The stages before this one time both corners in one session and read the
# constraints ahead of the SPEF, so they count the port budgets from another
# register than sign-off (see one_corner.tcl). This session loads the slow
# corner alone and the fix stage's extracted wires first, as sign-off does,
# and chooses SLVT twins on the paths under the margin; the skew stage
# swapped masters only, so those wires still hold. The next session
# (swap_apply.tcl) judges each swap's hold at the fast corner and writes the
# database, and the last (swap_report.tcl) times the result at SS.

set build $::env(TOP_BUILD)
set ::env(TOP_CORNER) slow
read_db $build/9_skew.odb
source [file join [file dirname [info script]] one_corner.tcl]
if { ![file exists $build/fix/route.spef] } {
  error "swap: no extraction $build/fix/route.spef of the fix stage"
}
read_spef $build/fix/route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts [format "swap: before, setup WNS %.1f ps, TNS %.1f ps at the slow corner alone" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# choose the swaps
# Hold here is the slow corner's, so the floor is a formality; the fast
# corner's session below applies the fix stage's floor of 15 ps.
source [file join [file dirname [info script]] vtswap.tcl]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set swapped [top_vt_swap 3.0 0.0 8]
file mkdir $build/swap
set file [open $build/swap/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $masters [$inst getName]] } {
    puts $file [list [$inst getName] [dict get $masters [$inst getName]] $master]
  }
}
close $file
puts [format "swap: %d cells chosen; setup WNS %.1f ps, TNS %.1f ps at the slow corner alone" \
  $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
