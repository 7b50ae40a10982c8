# Setup repair on a routed database by threshold voltage
#
# A cell and its twins of the other threshold flavours (_R, _L, _SL) have
# one footprint and the same pins, so swapping a cell to its SLVT twin
# changes no wire and needs no new route. Each pass takes the endpoints
# whose setup slack is under the margin, and on the worst path to each it
# swaps the data cells that are not SLVT yet, their hold slack at the
# output allowing. The launching and capturing flops count as data cells;
# the clock tree's cells stay as they are, but for a clock gate whose enable
# is the endpoint. It returns the number of cells swapped.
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
    set gates {}
    foreach end $ends {
      # The capturing flop has no driver pin on its path, so it is taken from
      # the endpoint, with its output for the hold check (on top_views_1 it
      # was the last RVT cell of the worst path, and the stage swapped none).
      set end_pin [$end pin]
      # A clock gate's enable ends a gating check. On top_views_2 the worst
      # setup path after the fix stage's first swap (-13.7 ps at SS) ran from
      # rpt_ready into the report's data gate, every data cell SLVT already
      # and the gate RVT, with 74 ps of setup at its enable; its SLVT twin
      # took the path to +21.0 ps in a probe on the final views, and moved
      # no other endpoint's worst setup or hold. Its output is a clock net,
      # so its swap is judged by the design's worst hold, not by its pin's.
      if { ![$end_pin is_top_level_port] && [string match */ENA [get_full_name $end_pin]] } {
        set inst [sta::sta_to_db_inst [$end_pin instance]]
        if { [string match ICG* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]] } {
          dict set seen [$inst getName] 1
          lappend gates [$inst getName]
        }
      } elseif { ![$end_pin is_top_level_port] } {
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
    foreach name $gates {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour] } {
        continue
      }
      set twin [$db findMaster ${base}SL]
      if { $twin eq "NULL" } {
        continue
      }
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      $inst swapMaster $twin
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if { $hold_after < $hold_before && $hold_after < $hold_floor } {
        $inst swapMaster $master
        puts [format "vt swap: clock gate %s kept, hold WNS %.1f -> %.1f ps with its twin" $name $hold_before $hold_after]
        continue
      }
      puts [format "vt swap: clock gate %s to %s, hold WNS %.1f -> %.1f ps" $name [$twin getName] $hold_before $hold_after]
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

# Slew repair on a routed database by driver size
# The ECO stage's repair_design works on the global routes, and its detailed
# route then takes every signal net again, so a net can come out with more
# wire than repair saw. On top_views_1, u_wideband/net4870 (a BUFx3 driving
# 20 loads across about 40 um) reached 333.7 ps at SS against the Liberty
# limit of 320 ps, 104 ps of it in the wire. Swapping that driver and the
# one before it to SLVT left 320.5 ps; a BUFx6f of the same flavour gives
# 291.6 ps on the same wires. For each net with a pin over the limit less
# the margin, this takes the driver's smallest larger drive of the same
# function and flavour that brings every pin of the net under it, on the
# wires as they are, and returns the list of {instance master} pairs. The
# cells are put back as they were; the caller places and routes the sizes.
proc top_slew_violators {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
         || [regexp {^-+$} $line] } {
      continue
    }
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin lim slew slack] } {
      if { $lim > $limit + 0.01 } {
        error "slew repair: $pin has a limit of $lim ps, above the $limit ps set"
      }
      lappend pins $pin
      continue
    }
    error "slew repair: unparsed line in the slew report: $line"
  }
  return $pins
}

# the cell that drives an instance pin's net, or NULL for a port or no net
proc top_slew_driver {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return NULL
}

# the worst slew over a net's input pins, in ps
proc top_slew_net_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "slew repair: no timing pin $name"
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      error "slew repair: no slew at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc top_slew_sizes {limit margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set target [expr {$limit - $margin}]
  set_max_transition $target [current_design]
  set pins [top_slew_violators $target]
  set_max_transition $limit [current_design]
  set drivers {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      if { [llength [get_ports -quiet $name]] } {
        puts "slew repair: port $name is over $target ps, and this stage does not size for ports"
        continue
      }
      error "slew repair: no timing pin $name"
    }
    set driver [top_slew_driver [sta::sta_to_db_pin $pin]]
    if { $driver eq "NULL" } {
      puts "slew repair: $name is over $target ps, and its net has no cell driving it"
      continue
    }
    lappend drivers [[$driver getInst] getName]
  }
  set sizes {}
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set pins_of [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    if { ![regexp {^(.+)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive fast flavour] } {
      puts "slew repair: $name ([$master getName]) has no drive series by its name"
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    set before [top_slew_net_worst $net]
    # the larger drives of the same function and flavour, smallest first
    set candidates {}
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        if { [regexp "^[string map {+ \\+} $base]x(p?\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" [$other getName]]
             && [$other getWidth] * [$other getHeight] > [$master getWidth] * [$master getHeight]
             && [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] eq $pins_of } {
          lappend candidates [list [expr {[$other getWidth] * [$other getHeight]}] [$other getName]]
        }
      }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      $inst swapMaster [$db findMaster [lindex $candidate 1]]
      set worst [top_slew_net_worst $net]
      if { $worst < $target } {
        set chosen [lindex $candidate 1]
        break
      }
    }
    $inst swapMaster $master
    if { $chosen eq "" } {
      puts [format "slew repair: %s (%s) %.1f ps, no larger drive of it brings its net under %.1f ps" \
        $name [$master getName] $before $target]
      continue
    }
    puts [format "slew repair: %s %s -> %s, worst pin of %s %.1f -> %.1f ps" \
      $name [$master getName] $chosen [$net getName] $before $worst]
    lappend sizes [list $name $chosen]
  }
  return $sizes
}
