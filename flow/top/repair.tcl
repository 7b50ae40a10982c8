# Top hold repair on the global routes

# Once routed, the clock tree's wires clocked some gated groups of the wideband
# queue up to 140 ps after the ungated registers that feed their scan inputs,
# and those shift paths missed hold by 50 ps at the slow corner on the global
# routes and by 52 ps after detailed routing (top_route_8, top_route_9). Hold
# repair with the routes' estimate kept up to date made no step in 20 minutes
# with 975 endpoints open, and again in 10 with 832, so this stage repairs
# hold on the estimate that the route stage wrote once, in a session of its
# own in which nothing updates it; a new buffer's own short nets are estimated
# from the wire load, which serves hold buffers beside their loads. Slew and
# setup stay with the route stage: repaired here, the wire load sized the
# repeaters of a 350 um wire as BUFx2 and the next global route read -252.4 ps
# on it. The whole design is then routed globally again.

set build $::env(TOP_BUILD)
read_db $build/7_global.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
read_spef -corner slow $build/route_global_slow.spef
read_spef -corner fast $build/route_global_fast.spef
puts [format "repair: before, setup WNS %.1f ps, hold WNS %.1f ps on the snapshot" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair hold with 10 ps of margin, leaving setup
# With 10 ps (1,325 buffers) hold read -9.3 ps once the design was routed
# again and setup moved by 10 ps. With 15 ps (1,957 buffers) the route after
# read setup -462.7 ps: a wideband register's output net had grown to 65 fF,
# since the repair sees the new buffers' nets only as wire load.
repair_timing -hold -hold_margin 10 -max_buffer_percent 6
puts "repair: [adopt_region_cells] new cells joined the region they stand in"
detailed_placement
global_connect

# route the whole design globally again
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set congestion $build/repair_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# mend the setup that the hold buffers broke, on the new routes
# A hold buffer's nets are wire load to the repair above, so one can land
# weak on a loaded net: top_repair_8 put a BUFx2 on rpt_ready's net at 27.2 fF
# and 227.6 ps of slew, -222.4 ps into the report's data gate. Setup repair on
# the global routes' estimate sizes such buffers to their real loads; the
# incremental route gives its edits their own guides.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -skip_buffer_removal
puts "repair: [adopt_region_cells] new cells joined the region they stand in after the setup repair"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# repair the hold that the new routes opened, on their own snapshot
# Routing the whole design again moves the clock wires, and top_repair_9
# read -15.5 ps on a wideband scan-input path whose capture was clocked
# 72 ps late, against +10.0 ps on the first snapshot. This pass sees only
# what is left, so the few buffers it adds are routed incrementally and the
# clock wires stay as they are.
estimate_parasitics -global_routing -spef_file $build/repair_global.spef
read_spef -corner slow $build/repair_global_slow.spef
read_spef -corner fast $build/repair_global_fast.spef
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
puts "repair: [adopt_region_cells] new cells joined the region they stand in after the second hold repair"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
write_db $build/7_repair.odb

# report as the route stage does, for the gate of detailed routing
set markers 0
if { [file exists $congestion] } {
  set file [open $congestion]
  set markers [regexp -all {bbox =} [read $file]]
  close $file
}
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report $build/repair.rpt
set file [open $report w]
puts $file "global route: overflow markers $markers"
puts $file [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $total $hold]
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
puts "repair: [exec grep {^global route: setup} $report]"
