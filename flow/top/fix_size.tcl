# Top routing fix, first session: driver sizes for slew on the routed wires
#
# The ECO stage's detailed route takes every signal net again from new
# guides, after its repair_design had judged slew on the global routes. This
# session extracts the ECO stage's wires and chooses, for each net with a pin
# within 20 ps of the Liberty limit of 320 ps or over it, a larger drive of
# its driver (vtswap.tcl, top_slew_sizes). The margin covers the new route
# of the sized cell's nets and of its neighbours' in the fix stage. It only
# lists the sizes, in fix/sizes.txt; the fix stage applies, places and
# routes them, since the extraction orders the database's wires again.

set build $::env(TOP_BUILD)
read_db $build/9_eco.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $build/fix
write_spef $build/fix/eco.spef
read_spef -corner slow $build/fix/eco.spef
read_spef -corner fast $build/fix/eco.spef
source [file join [file dirname [info script]] vtswap.tcl]
set over [llength [top_slew_violators 320.0]]
set sizes [top_slew_sizes 320.0 20.0]
set file [open $build/fix/sizes.txt w]
foreach size $sizes {
  puts $file $size
}
close $file
puts "fix_size: $over pins over the slew limit of 320 ps on the ECO stage's wires; [llength $sizes] drivers to size"
