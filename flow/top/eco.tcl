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

# repair hold and the worst setup paths in place
remove_fillers
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# The AXI reset register, which an earlier version of this stage moved to
# the AXI slave, is placed there by the placement stage's west guide.
set block [ord::get_db_block]

# Each cell's master and place before repair, so that only new, resized and
# moved cells are legalised.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
