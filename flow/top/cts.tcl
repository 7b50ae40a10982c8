# Top clock tree

set build $::env(TOP_BUILD)
read_db $build/5_place.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Return a pin's rising clock arrival in ps at the slow corner, midway
# between its early and late arrival, which is how the port budgets and the
# sign-off clock figures count a register's latency.
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  foreach clock [dict keys $found] {
    if { [dict exists $found $clock slow] } {
      return [expr {[dict get $found $clock slow] * 1e12}]
    }
  }
  error "no clock reaches $pin_name"
}

# estimate the trunk on wide M6
# Clock nets that drive no register run on M6 and M7 at three times the
# width, so the builder and the estimates take M6 at half its resistance and
# 15% more capacitance, between the trunk's third and the local nets' whole
# resistance. Leaf nets keep the signal layers.
set_wire_rc -clock -resistance [expr {1.18619e-02 / 2}] -capacitance [expr {1.76146e-01 * 1.15}]

# take the memories' clock pins off the tree
# The builder would put them on the tiles' macro tree. They are hung on the
# register tree after it is built, ahead of the registers around them.
set memory_pins {}
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} } {
      lappend memory_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $memory_pins] / 2}] memory clock pins taken off the tree"

# take the tiles' and the registers' clock pins off the port's net
# The builder would balance the tiles against the registers with the tile's
# whole late insertion, and over the 740 um of the band its own tree spread
# the top's registers over 400 ps. The trunk is drawn instead, and the
# builder only grows the local trees below its taps.
set clock_net [[$block findBTerm clk] getNet]
for {set index 0} {$index < 8} {incr index} {
  [[$block findInst u_tile_$index] findITerm clk] disconnect
}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend register_pins $iterm
  }
}
foreach iterm $register_pins {
  $iterm disconnect
}
puts "cts: [llength $register_pins] register and clock gate pins taken off the port's net"

# Place a buffer and give it an output net of its own. The net's name must
# differ from the buffer's, or the written netlist cannot be read.
proc place_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $block ${name}_output]
  $net_out setSigType CLOCK
  [$inst findITerm Y] connect $net_out
  return $net_out
}
proc tile_pin_x {index} {
  set block [ord::get_db_block]
  microns [[[[$block findInst u_tile_$index] findITerm clk] getBBox] xCenter]
}

# draw the trunk
# A root beside the clock pin drives a buffer in the pin channel under the
# middle of each group of four tiles, and each of those drives one buffer
# under each pair. A pair's buffer drives the pair's two tile pins and the
# two taps of the registers below the pair, so that the tiles and the top's
# registers share the trunk up to the pair. All trunk buffers are LVT, like
# the tile's own tree.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set channel_y [expr {[microns [[[$block findInst u_tile_0] getBBox] yMin]] - 4.0}]
set root_net [place_buffer clk_tiles_root BUFx16f_ASAP7_75t_L $clock_net \
  [microns [$clk_box xCenter]] [expr {[microns [$clk_box yMax]] + 3.0}]]

# Each register pin goes to the tap of the tile whose pin is nearest in x.
set slices [dict create]
foreach iterm $register_pins {
  set x [microns [[$iterm getBBox] xCenter]]
  set best 0
  for {set index 1} {$index < 8} {incr index} {
    if { abs([tile_pin_x $index] - $x) < abs([tile_pin_x $best] - $x) } {
      set best $index
    }
  }
  dict lappend slices $best $iterm
}
# Each slice has two taps: one for its clock gates and one for its ungated
# registers, so that the builder's trees below them can be lined up apart.
proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set sum_x [expr {$sum_x + [microns [[$iterm getBBox] xCenter]]}]
    set sum_y [expr {$sum_y + [microns [[$iterm getBBox] yCenter]]}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
set tap_nets {}
set flop_taps {}
foreach {group tiles} {west {0 1 2 3} east {4 5 6 7}} {
  set xs [lmap index $tiles {tile_pin_x $index}]
  set group_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set group_net [place_buffer clk_tiles_$group BUFx16f_ASAP7_75t_L $root_net $group_x $channel_y]
  foreach {first second} $tiles {
    set pair_x [expr {([tile_pin_x $first] + [tile_pin_x $second]) / 2}]
    set pair_net [place_buffer clk_tiles_$first$second BUFx16f_ASAP7_75t_L $group_net $pair_x $channel_y]
    foreach index [list $first $second] {
      # Each tile pin gets a buffer of its own in the channel 3 um below it,
      # so that the pair's net drives only buffers and runs on the trunk's
      # wide rule. With the tile pins on the pair's net, the wide rule, given
      # to nets that drive only buffers, passed over the nets of pairs 01, 23
      # and 45: they ran on M2 to M4 (84 um of M2 and 84 of M4 on pair 45),
      # tile 4's pin 107 um away saw 137 ps of slew at typical and tile 0's
      # 84 ps, against the limit of 60 ps, and the taps on those nets 143 ps
      # (top_eco_4).
      set tile [$block findInst u_tile_$index]
      set pin_net [place_buffer clk_tile_pin_$index BUFx16f_ASAP7_75t_L $pair_net \
        [tile_pin_x $index] [expr {[microns [[$tile getBBox] yMin]] - 3.0}]]
      [$tile findITerm clk] connect $pin_net
      set gates {}
      set flops {}
      foreach iterm [dict get $slices $index] {
        if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
          lappend gates $iterm
        } else {
          lappend flops $iterm
        }
      }
      foreach {kind master pins} [list tap BUFx12f_ASAP7_75t_L $gates tapf BUFx16f_ASAP7_75t_L $flops] {
        if { ![llength $pins] } {
          continue
        }
        set tap_net [place_buffer clk_${kind}_$index $master $pair_net {*}[centre $pins]]
        foreach iterm $pins {
          $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        if { $kind eq "tapf" } {
          lappend flop_taps $index
        }
      }
      puts [format "cts: slice %d has %d clock gates and %d ungated registers" $index [llength $gates] [llength $flops]]
    }
  }
}

# grow the local trees
# The builder gets the taps, every clock gate's output and the AXI clock. A
# gated net gets a tree only when it is listed.
set local_nets $tap_nets
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated ne "NULL" } {
      lappend local_nets [$gated getName]
    }
  }
}
lappend local_nets [[[$block findBTerm axi_aclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $local_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load

# move leaf buffers among their registers
# The builder put the leaves of wideband entries 14, 8 and 1 at x = 687.6 um,
# on tile 7's register file (x = 679 to 688 um), and legalisation took them
# to x = 691 to 694 um, east of it, with all their registers at x = 667 to
# 676 um west of it: 29 register clock pins saw 58 to 157 ps at typical
# against the limit of 60 ps (top_eco_4). A leaf buffer whose nearest
# register is more than 5 um away moves to its registers' median, which lies
# among them; legalisation follows below.
set leaves_moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $sinks] } {
    continue
  }
  set registers 1
  foreach iterm $sinks {
    if { ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      set registers 0
      break
    }
  }
  if { !$registers } {
    continue
  }
  set driver_box [$driver getBBox]
  set driver_x [microns [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
  set driver_y [microns [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
  set xs {}
  set ys {}
  set nearest 1e9
  foreach iterm $sinks {
    set x [microns [[$iterm getBBox] xCenter]]
    set y [microns [[$iterm getBBox] yCenter]]
    lappend xs $x
    lappend ys $y
    set nearest [expr {min($nearest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if { $nearest <= 5.0 } {
    continue
  }
  set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "cts: leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d registers, the nearest was %.1f um away" \
    [$driver getName] $driver_x $driver_y $x $y [llength $sinks] $nearest]
  incr leaves_moved
}
puts "cts: $leaves_moved leaf buffers moved among their registers"
write_db $build/6_cts_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# reread the constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# read the tile registers' mean arrival after the tile's clock pin
# The views stage tables it at SS against the transition at the pin. The
# view's own clock tree arcs give only the earliest and the latest register
# at an ideal edge, whose midpoint lay 20 to 26 ps before the mean at the
# 50 to 80 ps that the trunk brings to the pins.
set tile_insertion {}
set file [open $::env(TOP_TILE_VIEWS)/csi_tile_slow_clock.txt]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*([0-9.]+)\s+([-0-9.]+)\s*$} $line -> slew mean] } {
    lappend tile_insertion $slew $mean
  } elseif { [string trim $line] ne "" && ![string match "#*" [string trim $line]] } {
    error "unread line in the tile's clock table: $line"
  }
}
close $file
if { [llength $tile_insertion] < 4 } {
  error "the tile's clock table has fewer than two rows"
}

# Return the tile registers' mean arrival after a tile clock pin, at the
# pin's slow-corner transition, interpolated in the table.
proc tile_offset {pin_name} {
  global tile_insertion
  set slew [expr {[get_property [get_pins $pin_name] slew_max] * 1.0}]
  foreach {slew_0 mean_0} [lrange $tile_insertion 0 end-2] {slew_1 mean_1} [lrange $tile_insertion 2 end] {
    if { $slew_1 eq "" } { break }
    if { $slew <= $slew_1 || $slew_1 == [lindex $tile_insertion end-1] } {
      set fraction [expr {($slew - $slew_0) / ($slew_1 - $slew_0)}]
      return [expr {$mean_0 + $fraction * ($mean_1 - $mean_0)}]
    }
  }
}

# Return the flops below a net, through buffers and, unless told to stop
# there, through clock gates.
proc flops_below {net {through_gates 1}} {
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
        } elseif { [string match BUF* $master] || ($through_gates && [string match ICG* $master]) } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

# Return the mean arrival of up to 16 pins spread evenly over the list.
proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 16)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [arrival [lindex $pins $index]]}]
    incr count
  }
  expr {$sum / $count}
}

# line up the clock gates, the ungated registers and the tiles
# Each clock gate's registers, each slice's ungated registers and each
# tile's flops form a group with a mean arrival; a tile's flops sit the
# tile view's insertion after its pin. The latest group sets the aim, and
# each earlier group gets buffers ahead of its gate, its tap or its tile pin
# while it is more than 15 ps early. A buffer adds 15 to 35 ps, so a closer
# bound would overshoot.
#
# Sibling clock gates, whose names differ only in their indices, form one
# group and share its buffers. Lined up one by one, the wideband queue's
# sixteen entry gates each got buffers of their own within the 15 ps bound,
# each placed at its gate, and once routed the entries' mean arrivals spread
# over 30 ps at SS (429 to 459 ps, top_route_11). The scan chain runs from
# one entry's bit to the same bit of another entry, so that spread made 1,149
# of the queue's shift paths miss hold and take a buffer each in the densest
# part of the band.
set families [dict create]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL" } {
    set pins [flops_below [[$inst findITerm GCLK] getNet] 0]
    if { [llength $pins] } {
      dict lappend families [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}] [$inst getName]/CLK $pins
    }
  }
}
# A family shares a net only among gates that stand close together. Spread
# over 80 by 31 um, the quantizer's seventeen gates on one BUFx4 saw 238.5 ps
# of slew at the far gate and clocked their registers up to 139.5 ps after
# the earliest of the top (top_eco_2). Taken west to east, a gate joins the
# cluster before it while the cluster's box stays within 40 um of half
# perimeter.
proc gate_location {gate_pin} {
  set box [[[[ord::get_db_block] findInst [string range $gate_pin 0 [expr {[string last / $gate_pin] - 1}]]] findITerm CLK] getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}
set groups {}
dict for {family members} $families {
  set located {}
  foreach {gate_pin flops} $members {
    lappend located [list {*}[gate_location $gate_pin] $gate_pin $flops]
  }
  set clusters {}
  set cluster {}
  foreach member [lsort -real -index 0 $located] {
    set xs [lmap one [concat $cluster [list $member]] {lindex $one 0}]
    set ys [lmap one [concat $cluster [list $member]] {lindex $one 1}]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { [llength $cluster] && $half_perimeter > 40.0 } {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set gate_pins [lmap one $cluster {lindex $one 2}]
    set pins [concat {*}[lmap one $cluster {lindex $one 3}]]
    lappend groups [list gate $gate_pins $pins]
  }
  if { [llength $clusters] > 1 } {
    puts "cts: [expr {[llength $members] / 2}] gates of $family in [llength $clusters] clusters"
  }
}
foreach index $flop_taps {
  lappend groups [list flops clk_tapf_$index/A [flops_below [$block findNet clk_tapf_${index}_output] 0]]
}
for {set index 0} {$index < 8} {incr index} {
  lappend groups [list tile u_tile_$index/clk {}]
}
proc group_mean {group} {
  lassign $group kind pin pins
  if { $kind eq "tile" } {
    return [expr {[arrival $pin] + [tile_offset $pin]}]
  }
  mean_arrival $pins
}
set aim 0.0
foreach group $groups {
  set aim [expr {max($aim, [group_mean $group])}]
}
puts [format "cts: tile registers %.1f ps after u_tile_0/clk, %d groups, the latest at %.1f ps" \
  [tile_offset u_tile_0/clk] [llength $groups] $aim]
# Remove the builder's clock buffers that drive nothing once sibling gates
# have left their leaves.
proc prune_clock_leaves {} {
  set block [ord::get_db_block]
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [llength [$output getITerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
# Line a tile up by the drive of its pin buffer and of buffers ahead of it
# A BUFx2 ahead of a tile's pin buffer (a BUFx16f) adds about 45 ps, and
# with a bound of half that step tiles 4 and 5 stayed 19 ps before the aim
# and tiles 6 and 7 ended 21 ps after it (top_views_1); the project's check
# across the hierarchy then read 108.0 ps of skew at SS against 100 ps. A
# smaller pin buffer adds a few picoseconds a step, and a buffer ahead of it
# adds 20 to 45 ps by its drive. For each tile this tries the pin buffer's
# drives, and while the tile stays more than 10 ps early it puts one more
# buffer ahead of the pin buffer and tries every pair of drives of the two,
# keeping the pair nearest the aim. The tile registers' mean follows the
# pin's transition through the tile's clock table, and a pair is taken only
# while the tile pin's transition stays within 45 ps and the pin buffer's
# within 60 ps at the slow corner.
set tile_pin_cells [lmap drive {16f 12f 10 8 6f 5 4 3} { string cat BUFx$drive _ASAP7_75t_L }]
set tile_ahead_cells [lmap drive {12f 8 6f 4 3 2} { string cat BUFx$drive _ASAP7_75t_L }]
proc tile_fit {group index ahead aim} {
  set db [ord::get_db]
  set pin_buffer [[ord::get_db_block] findInst clk_tile_pin_$index]
  set ahead_cells [expr {$ahead eq "" ? [list ""] : $::tile_ahead_cells}]
  set best {}
  set best_error 1e9
  foreach ahead_cell $ahead_cells {
    if { $ahead_cell ne "" } {
      $ahead swapMaster [$db findMaster $ahead_cell]
    }
    foreach pin_cell $::tile_pin_cells {
      $pin_buffer swapMaster [$db findMaster $pin_cell]
      set mean [group_mean $group]
      set tile_slew [get_property [get_pins u_tile_$index/clk] slew_max]
      set buffer_slew [get_property [get_pins clk_tile_pin_$index/A] slew_max]
      if { $tile_slew > 45.0 || $buffer_slew > 60.0 } {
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
    error "cts: no drive of tile $index's pin buffer keeps its transitions"
  }
  lassign $best ahead_cell pin_cell
  if { $ahead_cell ne "" } {
    $ahead swapMaster [$db findMaster $ahead_cell]
  }
  $pin_buffer swapMaster [$db findMaster $pin_cell]
  return [group_mean $group]
}
# the last buffer ahead of a tile's pin buffer, or "" while it has none
# (insert_buffer takes -buffer_name as a prefix and appends a number)
proc tile_ahead {index} {
  set net [[[[ord::get_db_block] findInst clk_tile_pin_$index] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match clock_tile_delay_${index}_* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tile_line_up {group index aim} {
  set block [ord::get_db_block]
  set tile [$block findInst u_tile_$index]
  set late [tile_fit $group $index [tile_ahead $index] $aim]
  set added 0
  while { $late < $aim - 10.0 && $added < 4 } {
    set count [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clock_tile_delay_${index}_*]]
    # the swaps of tile_fit leave the estimate out of date, and insert_buffer
    # then stops with EST-0104
    estimate_parasitics -placement
    insert_buffer -load_pins [get_pins clk_tile_pin_$index/A] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [tile_pin_x $index] [expr {[microns [[$tile getBBox] yMin]] - 4.0 - 1.0 * $count}]] \
      -buffer_name clock_tile_delay_${index}_
    incr added
    set late [tile_fit $group $index [tile_ahead $index] $aim]
  }
  # the chain from the pair's net to the tile pin
  set cells [list [[[$block findInst clk_tile_pin_$index] getMaster] getName]]
  set inst [$block findInst clk_tile_pin_$index]
  while { 1 } {
    set up ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match clock_tile_delay_${index}_* [[$iterm getInst] getName]] } {
        set up [$iterm getInst]
      }
    }
    if { $up eq "" } {
      break
    }
    set cells [linsert $cells 0 [[$up getMaster] getName]]
    set inst $up
  }
  list $late $added $cells
}
# Each tile's pin buffer loads its pair's net, which also drives the other
# tile of the pair and two taps: on the first try of this line-up, tile 0's
# pin buffer going from a BUFx16f to a BUFx4 made tile 1 16 ps earlier. So
# the tiles go first and twice, before the taps and gates are lined up,
# and once more after them for the taps' own chains.
proc tile_round {round aim} {
  global groups
  set added 0
  foreach group $groups {
    lassign $group kind pin
    if { $kind ne "tile" } {
      continue
    }
    set index [string range $pin 7 7]
    set before [group_mean $group]
    lassign [tile_line_up $group $index $aim] late more cells
    incr added $more
    puts [format "cts: tile  %-20s round %d %6.1f -> %6.1f ps, aim %.1f ps, %d more buffers, %s" \
      $pin $round $before $late $aim $more [join $cells " > "]]
  }
  return $added
}
set tile_buffers 0
incr tile_buffers [tile_round 1 $aim]
incr tile_buffers [tile_round 2 $aim]
estimate_parasitics -placement

set inserted 0
set joins 0
foreach group $groups {
  lassign $group kind pin pins
  # Sibling gates hang on different leaves of the builder's tree. They move
  # to one net of their own, driven from the first gate's leaf by a buffer
  # at their centre, so that every later buffer serves them all.
  if { $kind eq "gate" && [llength $pin] > 1 } {
    set iterms [lmap one $pin {[$block findInst [string range $one 0 [expr {[string last / $one] - 1}]]] findITerm CLK}]
    # A BUFx4 served the sixteen wideband entry gates, 34 fF over 40 um,
    # with 113 ps of slew at their clock pins and 73 ps of delay at the slow
    # corner (top_eco_4); more than eight gates get a BUFx12f.
    set join_cell [expr {[llength $iterms] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set joined [place_buffer clock_join_$joins $join_cell [[lindex $iterms 0] getNet] {*}[centre $iterms]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $joined
    }
    prune_clock_leaves
    estimate_parasitics -placement
    incr joins
  }
  set before [group_mean $group]
  if { $kind eq "tile" } {
    continue
  }
  set bound 15.0
  set late $before
  set added 0
  while { $late < $aim - $bound && $added < 12 } {
    set insts [lmap one $pin {$block findInst [string range $one 0 [expr {[string last / $one] - 1}]]}]
    set inst [lindex $insts 0]
    if { $kind eq "flops" } {
      # A slice's taps come 130 to 230 ps before the tiles' flops, and
      # five to nine buffers stacked at the tap, in the middle of its
      # registers, overflowed a routing cell of the quantizer, where every
      # repeater of the route stage's repair then rerouted the grid again
      # for minutes (first try of the run after top_eco_4). The chain stands
      # in the pin channel beside the slice's tile pin, where the trunk
      # arrives, and drives the tap's wire from there.
      set index [string range $pin 9 end-2]
      set location [list [expr {[tile_pin_x $index] - 4.0}] $channel_y]
    } elseif { [llength $insts] > 1 } {
      set location [centre [lmap one $insts {$one findITerm CLK}]]
    } else {
      set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
    }
    # A buffer shared by several gates drives their wire too, so it is never
    # the smallest.
    set cell [expr {$aim - $late > 30.0 || [llength $pin] > 1 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    insert_buffer -load_pins [lmap one $pin {get_pins $one}] -buffer_cell $cell -location $location \
      -buffer_name clock_delay_$inserted
    incr added
    incr inserted
    set late [group_mean $group]
  }
  if { $added } {
    puts [format "cts: %-5s %-45s %6.1f -> %6.1f ps after %d buffers" $kind \
      "[lindex $pin 0][expr {[llength $pin] > 1 ? " and [expr {[llength $pin] - 1}] more" : ""}]" \
      $before $late $added]
  }
}
incr tile_buffers [tile_round 3 $aim]
incr inserted $tile_buffers
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]
puts [format "cts: %d buffers line the groups up, %d of them at the tiles, clk registers at %.1f ps mean" \
  $inserted $tile_buffers $core_latency]

# useful skew at the loader's bus register
# The channel port's inputs reach the bus register at the tiles' midpoint
# through the loader's decode and 360 um of repeated wire, about 500 ps at
# the slow corner, and their budget of 600 ps counts from the registers'
# mean clock arrival, taken late, while the register's own edge is taken
# early: the 5% derates alone cost the path about 43 ps. On top_eco_4 the
# worst path missed by 12.0 ps (ch_data[15] to ld_data[13]), while the
# register's outputs to the tiles had 92 ps of setup slack and its inputs
# 76 ps of hold slack. The register's flops are clocked 20 ps after the
# mean, by buffers ahead of its clock gate and ahead of its ungated flops on
# each leaf. The sign-off holds port registers within 50 ps of the mean.
set bus_skew 20.0
set bus_gates {}
set bus_flops {}
foreach inst [[$block findGroup bus_register] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    lappend bus_gates $inst
  } elseif { [string match SDFH* $master] } {
    lappend bus_flops [$inst getName]/CLK
  }
}
set bus_targets {}
set gated {}
foreach gate $bus_gates {
  set flops [flops_below [[$gate findITerm GCLK] getNet] 0]
  lappend gated {*}$flops
  lappend bus_targets [list [$gate getName]/CLK $flops]
}
set leaves [dict create]
foreach pin_name $bus_flops {
  if { $pin_name ni $gated } {
    set inst [$block findInst [string range $pin_name 0 end-4]]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin_name
  }
}
dict for {net pins} $leaves {
  lappend bus_targets [list $pins $pins]
}
set skew_buffers 0
foreach target $bus_targets {
  lassign $target load_pins flops
  if { ![llength $flops] } {
    continue
  }
  set before [mean_arrival $flops]
  set late $before
  set added 0
  while { $late < $core_latency + $bus_skew - 5.0 && $added < 4 } {
    set insts [lmap one $load_pins {$block findInst [string range $one 0 [expr {[string last / $one] - 1}]]}]
    set location [centre [lmap one $insts {$one findITerm CLK}]]
    set cell [expr {$core_latency + $bus_skew - $late > 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set loads {}
    foreach one $load_pins {
      set pin [get_pins -quiet $one]
      if { [llength $pin] != 1 } {
        error "cts: no pin $one"
      }
      lappend loads $pin
    }
    insert_buffer -load_pins $loads -buffer_cell $cell -location $location -buffer_name bus_skew_$skew_buffers
    incr added
    incr skew_buffers
    set late [mean_arrival $flops]
  }
  puts [format "cts: bus register %-40s %3d flops %6.1f -> %6.1f ps after %d buffers" \
    "[lindex $load_pins 0][expr {[llength $load_pins] > 1 ? " and [expr {[llength $load_pins] - 1}] more" : ""}]" \
    [llength $flops] $before $late $added]
}
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]
puts [format "cts: %d buffers of useful skew at the bus register, clk registers at %.1f ps mean" \
  $skew_buffers $core_latency]

# delay the AXI tree to the core tree
# Both clocks leave the PLL edge-aligned, so the AXI registers must see their
# edge with the core registers. Buffers go in ahead of the AXI tree's root
# until its registers are within 15 ps of the core registers' mean.
set axi_port [$block findBTerm axi_aclk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_x [$axi_box xCenter]
set axi_y [$axi_box yMax]
set added 0
while { [mean_clock_arrival axi_aclk slow] < $core_latency - 15.0 && $added < 40 } {
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [microns $axi_x] [expr {[microns $axi_y] + 4.0}]] \
    -buffer_name axi_delay_$added
  incr added
}
puts [format "cts: %d buffers ahead of the axi_aclk tree, its registers now at %.1f ps" \
  $added [mean_clock_arrival axi_aclk slow]]


estimate_parasitics -placement

# hang the memories' clock pins on the register tree
# Each memory pin joins the net of the ungated core tree nearby whose
# driver sees the edge about 70 ps before the registers that take the
# memory's read data. The memory's
# inputs then gain that much hold slack, paid from the read path's setup.
set memory_lead 70.0
set memory_targets {}
set reach 120.0
# The nets of the line-up's delay chains count too: they are ungated, and
# they hold the arrivals between a tap's and its registers'. Without them,
# once the line-up had put five to nine buffers ahead of the clock gates
# and taps, the nearest tap nets came 150 ps before the registers, and five
# memories were clocked 130 to 154 ps ahead of theirs (first try of the run
# after top_eco_4).
set taps {}
foreach net [$block getNets] {
  set name [$net getName]
  set chain 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *clock_delay_* [[$iterm getInst] getName]] } {
      set chain 1
    }
  }
  if { !$chain && ([string first / $name] >= 0
       || !([string match clknet_*clk_tap* $name] || [string match clk_tap*_output $name])) } {
    continue
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set box [$load getBBox]
    lappend taps [list $net [$load getInst] [[$load getMTerm] getName] \
      [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}

# Return up to 32 flops that capture a memory's read data, through at most
# four levels of logic.
proc capturing_flops {memory} {
  set flops {}
  set front [list $memory]
  for {set level 0} {$level < 5 && [llength $flops] < 32} {incr level} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set cell [$load getInst]
          if { [string match SDFH* [[$cell getMaster] getName]] } {
            lappend flops $cell
          } elseif { ![[$cell getMaster] isBlock] } {
            lappend next $cell
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return [lrange [lsort -unique $flops] 0 31]
}

# Return the core tree net whose pins near a point see the edge closest to
# the aim. Each pin's arrival, plus about 0.5 ps a micron of extra wire, is
# what a load at the point would see on that net.
proc nearest_tap {x y aim} {
  global taps reach
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net load pin_name tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if { $distance > $reach } {
      continue
    }
    set error [expr {abs([arrival [$load getName]/$pin_name] + 0.5 * $distance - $aim)}]
    if { $error < $best_error } {
      set best_error $error
      set best $net
    }
  }
  if { $best eq "" } {
    error "no core tree net within $reach um of $x $y"
  }
  return $best
}

# give each memory a clock buffer
# A memory clock pin loads 25 fF, too much for a leaf of the tree, so a
# buffer beside the memory drives its clock pins and hangs on the tree.
set buffer_delay 30.0
set memories {}
foreach {iterm net_name} $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set memory_buffers {}
dict for {inst iterms} $memories {
  set clock_pins {}
  foreach flop [capturing_flops $inst] {
    lappend clock_pins [arrival [$flop getName]/CLK]
  }
  if { [llength $clock_pins] } {
    set local [expr {[tcl::mathop::+ {*}$clock_pins] / [llength $clock_pins]}]
  } else {
    set local $core_latency
  }
  set box [[lindex $iterms 0] getBBox]
  set x [expr {[microns [$box xCenter]] - 3.0}]
  set y [microns [$box yCenter]]
  set aim [expr {$local - $memory_lead - $buffer_delay}]
  set name [$inst getName]_clock
  set net_out [place_buffer [string map {/ _} $name] BUFx12f_ASAP7_75t_R [nearest_tap $x $y $aim] $x $y]
  foreach iterm $iterms {
    $iterm connect $net_out
  }
  lappend memory_buffers $inst [string map {/ _} $name] $local $x $y $iterms
}

# move each memory's buffer to a net that corrects its miss, twice
foreach round {1 2} {
  estimate_parasitics -placement
  foreach {inst name local x y iterms} $memory_buffers {
    set pin [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]
    set miss [expr {[arrival $pin] - ($local - $memory_lead)}]
    if { abs($miss) > 15.0 } {
      set input [[$block findInst $name] findITerm A]
      set aim [expr {[arrival $name/A] - $miss}]
      $input disconnect
      $input connect [nearest_tap $x $y $aim]
    }
  }
}
estimate_parasitics -placement
set memory_targets {}
foreach {inst name local x y iterms} $memory_buffers {
  foreach iterm $iterms {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lappend memory_targets $pin $local
    puts [format "cts: %-40s at %6.1f ps, %5.1f ps ahead of its registers" $pin [arrival $pin] \
      [expr {$local - [arrival $pin]}]]
  }
}

# give the trunk a wide rule
# Nets that drive only clock buffers run on M6 and M7 at three times the
# width and twice the spacing, which cuts their resistance to a third over
# the 300 um to the end tiles. The deck forbids widths that are an even
# multiple of the minimum on these layers: at twice the width the trunk left
# six such markers on M6 and M7 (top_eco_2).
# The builder's own nets below the taps (clknet_*) stay on the normal rule:
# they are short, and with the wide rule the roots of the wideband queue's
# sixteen entry trees, all starting near the queue's centre, took every
# vertical track of one column of global routing cells at x = 674 um, and
# the overflow left the router's incremental updates so slow that the route
# stage's first repair made no step in 35 minutes (top_route_12, first try).
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getITerms] eq "" || [string match clknet_* [$net getName]] } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set leaf 1
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the wide rule"

# repair setup and then hold at both corners
estimate_parasitics -placement
# Setup is repaired on the global routes instead: the placement estimate
# takes every wire at the thin layers' resistance, 32 ohm/um against 12 to
# 20 on M4 to M7, and read the 340 um from the loader's bus register to
# tile 7 as 700 ps, where the global routes of the last run gave about
# 60 ps per 100 um.
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# legalize and connect the supplies of the new cells
puts "cts: [adopt_region_cells] new cells joined the region they stand in"
detailed_placement
check_placement
global_connect
write_db $build/6_cts.odb

# report the tree and the slack
estimate_parasitics -placement
set report $build/cts.rpt
set file [open $report w]
puts $file [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach index {0 1 2 3 4 5 6 7} {
  puts $file [format "cts: u_tile_$index/clk at %.1f ps" [arrival u_tile_$index/clk]]
}
foreach {pin local} $memory_targets {
  puts $file [format "cts: %s at %.1f ps, %.1f ps ahead of its registers" $pin [arrival $pin] \
    [expr {$local - [arrival $pin]}]]
}
close $file
sta::redirect_file_append_begin $report
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1
  report_clock_skew -include_internal_latency -scenes $corner -digits 1
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_cell_usage
sta::redirect_file_end
puts [exec grep "^cts:" $report]
