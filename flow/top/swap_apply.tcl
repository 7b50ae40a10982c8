# Top setup swap, second session: hold at the fast corner alone

set build $::env(TOP_BUILD)
set ::env(TOP_CORNER) fast
read_db $build/9_skew.odb
source [file join [file dirname [info script]] one_corner.tcl]
read_spef $build/fix/route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# apply the swaps that leave 5 ps of hold
# Each swap is applied and the hold slack at the cell's output read again,
# and a swap that leaves less than 5 ps there is taken back. A clock gate's
# or a clock buffer's output is a clock net, so its swap is judged by the
# design's worst hold.
set file [open $build/swap/swaps.txt]
set lines [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
close $file
set applied 0
foreach line $lines {
  lassign $line name old new
  set inst [$block findInst $name]
  set old_master [$db findMaster $old]
  set new_master [$db findMaster $new]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $old || $new_master eq "NULL" } {
    error "swap_apply: $name is not a $old, or there is no $new"
  }
  set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  $inst swapMaster $new_master
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_cell 1
    }
  }
  if { [string match ICG* $old] || $clock_cell } {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set keep [expr {$hold >= min($worst_before, 5.0)}]
  } else {
    set hold ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set hold [get_property $pin slack_min]
      }
    }
    set keep [expr {[string is double -strict $hold] && $hold >= 5.0}]
  }
  if { $keep } {
    incr applied
  } else {
    $inst swapMaster $old_master
    puts "swap_apply: $name kept as $old, hold slack $hold ps with $new"
  }
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "swap_apply: %d of %d swaps applied; hold WNS %.1f -> %.1f ps at the fast corner alone" \
  $applied [llength $lines] $hold_before $hold_after]
if { $hold_after < 0.0 && $hold_after < $hold_before } {
  error "swap_apply: the swaps take hold to $hold_after ps"
}
write_db $build/9_swap.odb
