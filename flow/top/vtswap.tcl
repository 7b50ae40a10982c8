# Setup repair on a routed database by threshold voltage
#
# A cell and its twins of the other threshold flavours (_R, _L, _SL) have
# one footprint and the same pins, so swapping a cell to its SLVT twin
# changes no wire and needs no new route. Each pass takes the endpoints
# whose setup slack is under the margin, and on the worst path to each it
# swaps the data cells that are not SLVT yet, their hold slack at the
# output allowing. The launching and capturing flops count as data cells;
# the clock tree's cells stay as they are. It returns the number of cells
# swapped.
proc top_vt_swap {setup_margin hold_floor max_passes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # -slack_max is in the SDC's unit, ps (given in seconds, as in the first
    # version of this stage, the margin came out as 0)
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 500 -endpoint_path_count 1]
    if { ![llength $ends] } {
      break
    }
    # Read every path before anything else: a swap, or a query of hold
    # slack, changes the search, and a path found before it then points at
    # freed vertices.
    set seen [dict create]
    set drivers {}
    foreach end $ends {
      # The capturing flop has no driver pin on its path, so it is taken from
      # the endpoint, with its output for the hold check (on top_views_1 it
      # was the last RVT cell of the worst path, and the stage swapped none).
      set end_pin [$end pin]
      if { ![$end_pin is_top_level_port] } {
        set name [[sta::sta_to_db_inst [$end_pin instance]] getName]
        set outputs [get_pins -quiet -of_objects [$end_pin instance] -filter "direction == output"]
        if { [llength $outputs] == 1 && ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend drivers [list $name [lindex $outputs 0]]
        }
      }
      foreach pin [[$end path] pins] {
        if { [$pin is_top_level_port] || ![$pin is_driver] } {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if { ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend drivers [list $name $pin]
        }
      }
    }
    set chosen {}
    foreach driver $drivers {
      lassign $driver name pin
      set hold [get_property $pin slack_min]
      if { [string is double -strict $hold] && $hold >= $hold_floor } {
        lappend chosen $name
      }
    }
    set changed 0
    foreach name $chosen {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set master [$inst getMaster]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour] } {
        continue
      }
      # no clock tree cell
      set skip 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK" } {
          set skip 1
        }
      }
      if { $skip } {
        continue
      }
      set twin [$db findMaster ${base}SL]
      if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth]
           || [$twin getHeight] != [$master getHeight]
           || [llength [$twin getMTerms]] != [llength [$master getMTerms]] } {
        continue
      }
      $inst swapMaster $twin
      incr changed
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "vt swap: pass %d, %d endpoints under %.1f ps, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
      $pass [llength $ends] $setup_margin $changed $worst $hold]
    incr swapped $changed
    if { !$changed } {
      break
    }
  }
  return $swapped
}
