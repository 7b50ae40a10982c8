# Top timing ECO

set build $::env(TOP_BUILD)
read_db $build/8_route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] regions.tcl]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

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
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20
puts "eco: [adopt_region_cells] new cells joined the region they stand in"
detailed_placement
global_route -end_incremental

# route the changed nets and fill again
set_thread_count 8
detailed_route -output_drc $build/eco_drc.rpt \
  -droute_end_iter 30 -drc_report_iter_step 4
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
global_connect
check_placement
write_db $build/9_eco.odb

# report on the new wires' estimate
estimate_parasitics -global_routing
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps on the global routes" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
