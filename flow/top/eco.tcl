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

# The fillers leave first: removed after the parasitics were read, they
# stopped the next insert_buffer with EST-0104.
remove_fillers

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

# The incremental global route starts before any edit, so that it routes
# every net that the edits make. The skew buffers of the first top_eco_7
# went in before it started, and three of their nets got neither guides nor
# wires (lvs and routing found them open).
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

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
# goes in ahead of that gate or those flops, as long as their clock stays
# within 42 ps of the clock's mean arrival at both corners. Sign-off holds
# the registers on port paths within 50 ps of that mean (5% of the period)
# at every corner; without this bound the first top_eco_7 put four stages
# ahead of some cfg_skip_fraction flops, 81.5 ps after the mean at SS. The
# 8 ps left cover the new nets' wires, which have no parasitics here, and
# the clock nets' new routes. The
# slack target of 20 ps allows for this session, with both corners loaded,
# reading the same path 11 ps better
# than sign-off's one corner does (-5.3 against -16.2 ps on top_eco_4's
# routed wires): the port budget's reference register then lies nearer the
# start of the tree. The mean itself reads as in sign-off. The buffers'
# short nets have no extracted wires; the hand-off's extraction sees them.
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
# The latest clock arrival in ps at a list of clock pins at one corner: at
# each pin, the midpoint of its early and late arrival, as the port-skew
# bound takes it
proc eco_bus_arrival {clock_pins corner} {
  # bring the arrivals up to date after an insert_buffer: a path iterator
  # alone reads the search as it was (the first try of this stage read each
  # target's first skew buffer as adding nothing)
  sta::worst_slack_cmd max
  set latest ""
  foreach clock_pin $clock_pins {
    set vertex [lindex [[get_pins $clock_pin] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]] } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if { [llength $times] < 2 } {
      error "eco: no early and late arrival of clk at $clock_pin at the $corner corner"
    }
    set arrival [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set arrival [sta::time_sta_ui $arrival]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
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
set skew_bound 42.0
set mean [dict create]
foreach corner {slow fast} {
  dict set mean $corner [mean_clock_arrival clk $corner]
}
puts [format "eco: mean clock arrival of clk %.1f ps at the slow corner, %.1f ps at the fast" \
  [dict get $mean slow] [dict get $mean fast]]
foreach target $targets {
  lassign $target load_pins below
  if { ![llength $below] } {
    continue
  }
  set d_before [eco_bus_slack $below D]
  set q_before [eco_bus_slack $below QN]
  set added 0
  # a stage's delay at each corner, from the last one added
  set step [dict create slow 20.0 fast 12.0]
  set late [dict create]
  foreach corner {slow fast} {
    dict set late $corner [eco_bus_arrival $below $corner]
  }
  set late_before [dict get $late slow]
  # Take back the clock stage's skew stages while the flops lie past the
  # bound. The clock stage aims on the placement estimate, and two of its
  # stages put six cfg_skip_fraction flops 50.4 ps after the mean on the
  # extracted wires (top_eco_10a).
  set removed 0
  while { [dict get $late slow] > [dict get $mean slow] + $skew_bound
          || [dict get $late fast] > [dict get $mean fast] + $skew_bound } {
    set clock_net [[[$block findInst [string range [lindex $load_pins 0] 0 end-4]] findITerm CLK] getNet]
    set driver [[$clock_net getFirstOutput] getInst]
    if { ![string match bus_*skew_* [$driver getName]] } {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$clock_net getITerms] {
      if { [$iterm getInst] ne $driver } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $clock_net
    incr removed
    foreach corner {slow fast} {
      dict set late $corner [eco_bus_arrival $below $corner]
    }
  }
  if { $removed } {
    puts [format "eco: bus register %s, %d skew stages taken back, clock %+.1f -> %+.1f ps from the mean at the slow corner" \
      [lindex $load_pins 0] $removed [expr {$late_before - [dict get $mean slow]}] [expr {[dict get $late slow] - [dict get $mean slow]}]]
  }
  while { [eco_bus_slack $below D] < 20.0 && [eco_bus_slack $below QN] > 55.0 && $added < 4 } {
    set room 1
    foreach corner {slow fast} {
      if { [dict get $late $corner] + [dict get $step $corner] > [dict get $mean $corner] + $skew_bound } {
        set room 0
      }
    }
    if { !$room } {
      break
    }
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
    foreach corner {slow fast} {
      set now [eco_bus_arrival $below $corner]
      dict set step $corner [expr {max(5.0, $now - [dict get $late $corner])}]
      dict set late $corner $now
    }
  }
  puts [format "eco: bus register %-40s %3d flops, setup slack in %.1f -> %.1f ps, out %.1f -> %.1f ps, %d buffers, clock %+.1f -> %+.1f ps from the mean at the slow corner" \
    "[lindex $load_pins 0][expr {[llength $load_pins] > 1 ? " and [expr {[llength $load_pins] - 1}] more" : ""}]" \
    [llength $below] $d_before [eco_bus_slack $below D] $q_before [eco_bus_slack $below QN] $added \
    [expr {$late_before - [dict get $mean slow]}] [expr {[dict get $late slow] - [dict get $mean slow]}]]
}
puts "eco: $skew_buffers buffers of useful skew at the bus register"

# line the tiles up with the top's registers, on the extracted wires
# The clock stage lines each tile up on the placement estimate, and the
# memories' clock buffers and the other edits that follow it load the same
# pair nets. On top_views_1 the tiles' registers came 13 to 26 ps before
# the top registers' mean and 14 ps after it, and the project's check
# across the hierarchy read 108.0 ps of skew at SS against 100 ps. Here each
# tile's registers' mean (the arrival at its pin plus the tile's clock
# table at the pin's transition) is brought to the top registers' mean at
# the slow corner, by the drives of its pin buffer and of the last buffer
# ahead of it, or, while it stays more than 10 ps early, one more buffer
# ahead. Twice, since a pin buffer's input loads the pair's net, which also
# drives the other tile of the pair and two taps. The transitions at the
# tile pin and at the pin buffer's input stay within 60 ps at the slow
# corner (sign-off bounds the clock pins' transition at 60 ps at TT).
# A new net has no extracted wire here; the ones ahead of a pin buffer are
# about 1 um long.
set eco_tile_table {}
set file [open $::env(TOP_TILE_VIEWS)/csi_tile_slow_clock.txt]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew arrival] } {
    lappend eco_tile_table $slew $arrival
  } elseif { [string trim $line] ne "" && ![string match #* [string trim $line]] } {
    error "eco: unread line in the tile's clock table: $line"
  }
}
close $file
if { [llength $eco_tile_table] < 4 } {
  error "eco: the tile's clock table has fewer than two rows"
}
proc eco_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  foreach clock [dict keys $found] {
    if { [dict exists $found $clock slow] } {
      return [expr {[dict get $found $clock slow] * 1e12}]
    }
  }
  error "eco: no clock reaches $pin_name"
}
proc eco_tile_mean {index} {
  global eco_tile_table
  set pin u_tile_$index/clk
  set slew [expr {[get_property [get_pins $pin] slew_max] * 1.0}]
  set rows [expr {[llength $eco_tile_table] / 2}]
  for {set row 0} {$row < $rows - 1} {incr row} {
    lassign [lrange $eco_tile_table [expr {2 * $row}] [expr {2 * $row + 3}]] slew_0 mean_0 slew_1 mean_1
    if { $slew <= $slew_1 || $row == $rows - 2 } {
      return [expr {[eco_arrival $pin] + $mean_0 + ($slew - $slew_0) / ($slew_1 - $slew_0) * ($mean_1 - $mean_0)}]
    }
  }
}
# the buffer that drives a tile's pin buffer, when the clock stage put one there
proc eco_tile_ahead {index} {
  set net [[[[ord::get_db_block] findInst clk_tile_pin_$index] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match clock_*delay_* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}
set eco_tile_pin_cells [lmap drive {16f 12f 10 8 6f 5 4 3} { string cat BUFx$drive _ASAP7_75t_L }]
set eco_tile_ahead_cells [lmap drive {12f 8 6f 4 3 2} { string cat BUFx$drive _ASAP7_75t_L }]
proc eco_tile_fit {index aim} {
  global eco_tile_pin_cells eco_tile_ahead_cells
  set db [ord::get_db]
  set pin_buffer [[ord::get_db_block] findInst clk_tile_pin_$index]
  set ahead [eco_tile_ahead $index]
  set ahead_cells [expr {$ahead eq "" ? [list ""] : $eco_tile_ahead_cells}]
  set kept [list [expr {$ahead eq "" ? "" : [[$ahead getMaster] getName]}] [[$pin_buffer getMaster] getName]]
  set best {}
  set best_error 1e9
  foreach ahead_cell $ahead_cells {
    if { $ahead_cell ne "" } {
      $ahead swapMaster [$db findMaster $ahead_cell]
    }
    foreach pin_cell $eco_tile_pin_cells {
      $pin_buffer swapMaster [$db findMaster $pin_cell]
      set mean [eco_tile_mean $index]
      if { [get_property [get_pins u_tile_$index/clk] slew_max] > 60.0
           || [get_property [get_pins clk_tile_pin_$index/A] slew_max] > 60.0 } {
        continue
      }
      # the larger drives come first and win a tie within 0.5 ps
      if { abs($aim - $mean) < $best_error - 0.5 } {
        set best_error [expr {abs($aim - $mean)}]
        set best [list $ahead_cell $pin_cell]
      }
    }
  }
  if { ![llength $best] } {
    puts "eco: tile $index keeps its buffers, since no other drive keeps the transitions within 60 ps"
    set best $kept
  }
  lassign $best ahead_cell pin_cell
  if { $ahead_cell ne "" } {
    $ahead swapMaster [$db findMaster $ahead_cell]
  }
  $pin_buffer swapMaster [$db findMaster $pin_cell]
  return [eco_tile_mean $index]
}
set eco_tile_buffers 0
foreach round {1 2} {
  set aim [mean_clock_arrival clk slow]
  for {set index 0} {$index < 8} {incr index} {
    set tile_before [eco_tile_mean $index]
    set late [eco_tile_fit $index $aim]
    set added 0
    while { $late < $aim - 10.0 && $added < 2 } {
      set pin_buffer [$block findInst clk_tile_pin_$index]
      lassign [$pin_buffer getLocation] x y
      insert_buffer -load_pins [get_pins clk_tile_pin_$index/A] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
          [expr {double($y) / [$block getDbUnitsPerMicron] - 1.5}]] -buffer_name clock_eco_delay_${index}_
      incr added
      incr eco_tile_buffers
      set late [eco_tile_fit $index $aim]
    }
    set ahead [eco_tile_ahead $index]
    puts [format "eco: tile %d round %d, registers %.1f -> %.1f ps against the top's mean of %.1f ps at the slow corner, %d buffers more, %s%s" \
      $index $round $tile_before $late $aim $added \
      [expr {$ahead eq "" ? "" : "[[$ahead getMaster] getName] > "}] [[[$block findInst clk_tile_pin_$index] getMaster] getName]]
  }
}
puts [format "eco: tiles lined up with %d buffers more, the top's registers at %.1f ps mean at the slow corner" \
  $eco_tile_buffers [mean_clock_arrival clk slow]]

# delay the AXI tree to the core tree, on the extracted wires
# The clock stage lines the AXI registers up with the core registers on the
# placement estimate, which reads the core tree about 50 ps earlier than its
# routed wires do while it reads the AXI tree right. On top_eco_8 the AXI
# registers came 45 ps before clk's mean at SS (399.6 against 444.7 ps),
# and the project's clock check across the hierarchy read 110.1 ps of skew
# against 100 ps, 81.0 ps without them. Both clocks leave the PLL
# edge-aligned. BUFx4 stages go in ahead of the AXI tree's root, at its
# port, until its registers' mean is within 15 ps of clk's at the slow
# corner; the repair below then sees the crossings between the two.
set axi_port [$block findBTerm axi_aclk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_x [expr {double([$axi_box xCenter]) / [$block getDbUnitsPerMicron]}]
set axi_y [expr {double([$axi_box yMax]) / [$block getDbUnitsPerMicron]}]
set axi_before [mean_clock_arrival axi_aclk slow]
set axi_added 0
while { [mean_clock_arrival axi_aclk slow] < [dict get $mean slow] - 15.0 && $axi_added < 4 } {
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $axi_x [expr {$axi_y + 2.0 + 2.0 * $axi_added}]] \
    -buffer_name axi_eco_delay_$axi_added
  incr axi_added
  sta::worst_slack_cmd max
}
puts [format "eco: %d buffers ahead of the axi_aclk tree, its registers' mean %.1f -> %.1f ps at the slow corner (clk %.1f ps)" \
  $axi_added $axi_before [mean_clock_arrival axi_aclk slow] [dict get $mean slow]]

# repair hold and the worst setup paths in place

# The AXI reset register, which an earlier version of this stage moved to
# the AXI slave, is placed there by the placement stage's west guide.
set block [ord::get_db_block]

# The margins cover the full route again below. Between a global route's
# estimate and the detailed routes, the worst hold moved by 2 to 12 ps and
# the worst setup by 1 to 23 ps (top_route_11, top_route_13), either way.
# The setup margin of 12 ps also covers the 11 ps by which this session
# reads the port paths better than sign-off; with 5 ps, three quantizer
# paths of top_eco_7 missed by up to 10.9 ps after the route.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
repair_timing -setup -setup_margin 12 -repair_tns 0 -max_passes 20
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
source [file join [file dirname [info script]] netcheck.tcl]
set open [top_unrouted_nets guides]
if { [llength $open] } {
  error "eco: [llength $open] signal nets without guides: [lrange $open 0 9]"
}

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
set open [top_unrouted_nets wires]
puts "eco: [llength $open] signal nets without wires after the route[expr {[llength $open] ? ": [lrange $open 0 9]" : ""}]"

# report on the new wires' estimate
estimate_parasitics -global_routing
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps on the global routes" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
