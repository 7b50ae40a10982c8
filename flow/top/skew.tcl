# Top port-register skew after the fix stage
#
# The ECO stage puts useful-skew buffers (bus_eco_skew_*, BUFx2) ahead of
# the bus register's flops that miss setup from the channel input, and holds
# their clock within 42 ps of clk's mean arrival on its own wires. Its tile
# line-up, its route and the fix stage come after that step and move the
# tree. On top_views_2 sign-off read clk's port skew at 51.5 ps at SS
# against 50 ps: u_loader/cfg_skip_fraction[9] at 512.7 ps against a mean
# of 461.2 ps, with nine port registers over, all behind the ECO stage's two
# skew buffers; the flops' setup slack from ch_valid was 30 ps or more.
#
# This stage times the fix stage's routed wires (fix/route.spef; the fix
# stage's last session only swaps masters, which keeps every wire) and
# swaps each useful-skew buffer whose flops lie more than 45 ps after the
# mean at either corner to its SLVT twin, which has the same footprint and
# moves no wire. A swap that takes the worst setup or hold below zero, and
# lower than it was, is taken back. It writes 9_skew.odb without extracting,
# since an extraction orders the database's wires again.

set build $::env(TOP_BUILD)
read_db $build/9_fix.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
if { ![file exists $build/fix/route.spef] } {
  error "skew: no extraction $build/fix/route.spef of the fix stage"
}
read_spef -corner slow $build/fix/route.spef
read_spef -corner fast $build/fix/route.spef
source [file join [file dirname [info script]] clockpins.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set bound 45.0
set mean [dict create]
foreach corner {slow fast} {
  dict set mean $corner [mean_clock_arrival clk $corner]
}
puts [format "skew: mean clock arrival of clk %.1f ps at the slow corner, %.1f ps at the fast" \
  [dict get $mean slow] [dict get $mean fast]]

# the latest midpoint arrival after the mean at a corner, over a list of pins
proc skew_after_mean {pins corner} {
  global mean
  sta::worst_slack_cmd max
  set latest ""
  foreach pin $pins {
    set after [expr {[top_clock_midpoint $pin $corner] - [dict get $mean $corner]}]
    if { $latest eq "" || $after > $latest } {
      set latest $after
    }
  }
  return $latest
}

set buffers {}
foreach inst [$block getInsts] {
  if { [string match *bus_*skew_* [$inst getName]] } {
    lappend buffers $inst
  }
}
set swapped 0
foreach inst $buffers {
  set pins [top_clock_register_pins $inst]
  if { ![llength $pins] } {
    error "skew: [$inst getName] clocks no register"
  }
  set before [dict create]
  set over 0
  foreach corner {slow fast} {
    dict set before $corner [skew_after_mean $pins $corner]
    if { [dict get $before $corner] > $bound } {
      set over 1
    }
  }
  set master [$inst getMaster]
  set note "kept"
  if { $over && [regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour] } {
    set twin [$db findMaster ${base}SL]
    if { $twin eq "NULL" } {
      error "skew: no SLVT twin of [$master getName]"
    }
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $inst swapMaster $twin
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if { ($setup_after < 0.0 && $setup_after < $setup_before)
         || ($hold_after < 0.0 && $hold_after < $hold_before) } {
      $inst swapMaster $master
      set note [format "taken back (setup %.1f, hold %.1f ps with the twin)" $setup_after $hold_after]
    } else {
      set note "to [$twin getName]"
      incr swapped
    }
  }
  puts [format "skew: %s (%s), %d registers, %+.1f -> %+.1f ps after the mean at the slow corner, %+.1f -> %+.1f ps at the fast, %s" \
    [$inst getName] [$master getName] [llength $pins] \
    [dict get $before slow] [skew_after_mean $pins slow] \
    [dict get $before fast] [skew_after_mean $pins fast] $note]
}
puts [format "skew: %d of %d useful-skew buffers to SLVT; setup WNS %.1f ps, hold WNS %.1f ps" \
  $swapped [llength $buffers] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $build/9_skew.odb
