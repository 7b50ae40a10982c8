# Top timing ECO

set build $::env(TOP_BUILD)
read_db $build/8_route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_propagated_clock [all_clocks]
# Setup repair may size the scan flops. The ECO of top_eco_2 could only buffer
# after the weak SDFHx1 that starts the quantizer's worst path, whose output
# then rose in 141 ps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}

# time on the extracted wires of the routed top
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/route.spef
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Each cell's master and place before the edits and the repair, so that only
# new, resized and moved cells are legalised. Taken after the bus register's
# skew buffers went in, it held them locked where insert_buffer had put
# them, off the sites, and the check after a full detailed route failed on
# ten cells with nothing saved (first top_eco_7 try, 60 minutes).
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# useful skew at the loader's bus register, on the extracted wires
# The channel port's inputs reach the bus register at the tiles' midpoint
# through the loader's decode and 360 um of repeated wire, about 500 ps at
# the slow corner. Their budget counts from the registers' mean clock
# arrival taken late, and the register's own edge is taken early, so the
# derates alone cost these paths about 43 ps. The clock stage clocks the
# register 20 ps after the mean on the placement estimate, which takes every
# clock wire at the wide trunk's resistance, and on the routed wires of
# top_eco_4 the worst path still missed by 16.2 ps before this stage and by
# 12.0 ps at sign-off (ch_data[15] to ld_data[13]). Its outputs had 92 ps of
# setup slack and its inputs 76 ps of hold slack. Here the extracted wires
# are timed: while the worst setup slack at the data inputs of the flops
# behind the register's clock gate, or of its ungated flops on one leaf, is
# under 20 ps and their outputs keep more than 55 ps, a BUFx2 (about 20 ps)
# goes in ahead of that gate or those flops. The bound of 20 ps allows for
# this session, with both corners loaded, reading the same path 11 ps better
# than sign-off's one corner does (-5.3 against -16.2 ps on top_eco_4's
# routed wires): the port budget's reference register then lies nearer the
# start of the tree. The buffers go in before the fillers leave: with the
# fillers removed after the parasitics were read, insert_buffer stopped with
# EST-0104. Their short nets have no extracted wires; the repair below and
# the hand-off's extraction see them.
set block [ord::get_db_block]
# the worst setup slack in ps at one pin of each flop in a list of clock pins
# (get_property gives it in the SDC's unit, ps)
proc eco_bus_slack {clock_pins pin} {
  sta::worst_slack_cmd max
  set worst 1e9
  foreach clock_pin $clock_pins {
    set slack [get_property [get_pins [string range $clock_pin 0 end-3]$pin] slack_max]
    if { ![string is double -strict $slack] } {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  if { $worst == 1e9 } {
    error "eco: no setup slack at the $pin pins of [lindex $clock_pins 0] and the rest"
  }
  return $worst
}
# The flops behind a net, through the tree's buffers
proc eco_flops_below {net} {
  set flops {}
  set front [list $net]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [string match SDFH* $master] } {
          lappend flops [[$iterm getInst] getName]/CLK
        } elseif { [string match BUF* $master] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $flops
}
# Each target is a list of clock pins to buffer and the flops they clock.
# The region also holds cells that earlier stages placed in it, such as the
# core reset register, which keep their clock.
set targets {}
set gated {}
set ungated {}
foreach inst [[$block findGroup bus_register] getInsts] {
  if { ![string match u_loader/* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set below [eco_flops_below [[$inst findITerm GCLK] getNet]]
    lappend gated {*}$below
    lappend targets [list [list [$inst getName]/CLK] $below]
  } elseif { [string match SDFH* $master] } {
    lappend ungated $inst
  }
}
set leaves [dict create]
foreach inst $ungated {
  if { "[$inst getName]/CLK" ni $gated } {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
  }
}
dict for {net pins} $leaves {
  lappend targets [list $pins $pins]
}
set skew_buffers 0
foreach target $targets {
  lassign $target load_pins below
  if { ![llength $below] } {
    continue
  }
  set d_before [eco_bus_slack $below D]
  set q_before [eco_bus_slack $below QN]
  set added 0
  while { [eco_bus_slack $below D] < 20.0 && [eco_bus_slack $below QN] > 55.0 && $added < 4 } {
    set sum_x 0.0
    set sum_y 0.0
    set loads {}
    foreach one $load_pins {
      set box [[[$block findInst [string range $one 0 end-4]] findITerm CLK] getBBox]
      set sum_x [expr {$sum_x + double([$box xCenter]) / [$block getDbUnitsPerMicron]}]
      set sum_y [expr {$sum_y + double([$box yCenter]) / [$block getDbUnitsPerMicron]}]
      # one get_pins a name: a list of escaped names does not match
      set pin [get_pins -quiet $one]
      if { [llength $pin] != 1 } {
        error "eco: no pin $one"
      }
      lappend loads $pin
    }
    insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$sum_x / [llength $load_pins]}] [expr {$sum_y / [llength $load_pins]}]] \
      -buffer_name bus_eco_skew_$skew_buffers
    incr added
    incr skew_buffers
  }
  puts [format "eco: bus register %-40s %3d flops, setup slack in %.1f -> %.1f ps, out %.1f -> %.1f ps, %d buffers" \
    "[lindex $load_pins 0][expr {[llength $load_pins] > 1 ? " and [expr {[llength $load_pins] - 1}] more" : ""}]" \
    [llength $below] $d_before [eco_bus_slack $below D] $q_before [eco_bus_slack $below QN] $added]
}
puts "eco: $skew_buffers buffers of useful skew at the bus register"

# repair hold and the worst setup paths in place
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# The AXI reset register, which an earlier version of this stage moved to
# the AXI slave, is placed there by the placement stage's west guide.
set block [ord::get_db_block]

# The margins cover the full route again below. Between a global route's
# estimate and the detailed routes, the worst hold moved by 2 to 12 ps and
# the worst setup by 1 to 23 ps (top_route_11, top_route_13), either way.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_passes 20
puts "eco: [adopt_region_cells] new cells joined the region they stand in"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# judge the placement before the long detailed route
check_placement
# Route every signal net again from the new guides
# A first run of this stage destroyed only the wires of the 1,116 nets
# around new or changed cells. The router then worked on every net of the
# top with the old wires in place and counted 914,789 violations at 80% of
# its first pass (old wires of the same nets among them), against 9,439 for
# the whole first pass of a route from guides alone, so it was stopped. All
# signal wires go; the supply wires and the guides stay.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $changed new, resized or moved cells; the wires of all $unrouted signal nets go"
global_route -end_incremental

# route and fill again
# The router may take up to 20 passes. With the 64x28 in the middle of the
# band, the hold buffers at its pins left 70 violations around them after
# the tenth pass, still falling by a third a pass (139, 98, 70; first
# top_eco_3 try). It stops by itself once none are left.
set_thread_count 12
detailed_route -output_drc $build/eco_drc.rpt \
  -droute_end_iter 20 -drc_report_iter_step 4
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
global_connect
check_placement
write_db $build/9_eco.odb

# report on the new wires' estimate
estimate_parasitics -global_routing
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps on the global routes" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
