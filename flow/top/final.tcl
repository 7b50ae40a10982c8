# Top hand-off views

set build $::env(TOP_BUILD)
set final $build/final
set platform $::env(PLATFORM_DIR)
file mkdir $final

# start from the ECO database, or from the routed one
set source $build/$::env(TOP_FINAL_SOURCE).odb
puts "final: views from $source"
read_db $source
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# rename every net that has an instance's name
# A written netlist cannot declare a wire and an instance of one name. The drawn
# clock buffers' nets had their buffers' names in databases from before the
# clock stage named them apart.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: renamed $renamed nets that had an instance's name"

# write the layout views
# They are written ahead of extraction, which drops the router's patches.
write_db $final/csi_top.odb
write_def $final/csi_top.def
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
  lappend physical_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $final/csi_top.v

# save a small picture of the hand-off layout
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $final/csi_top_final.png

# extract the wires
# ASAP7 has one set of extraction rules, so the three corners' files hold
# the same parasitics under the names that the hand-off expects.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/csi_top_slow.spef
file copy -force $final/csi_top_slow.spef $final/csi_top_typical.spef
file copy -force $final/csi_top_slow.spef $final/csi_top_fast.spef
read_spef -corner slow $final/csi_top_slow.spef
read_spef -corner fast $final/csi_top_fast.spef

# report timing on the extracted wires
set report $build/final.rpt
set file [open $report w]
puts $file [format "final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "final: hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
sta::redirect_file_append_begin $report
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1
  report_clock_skew -include_internal_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
sta::redirect_file_end
puts [exec grep "^final:" $report]
