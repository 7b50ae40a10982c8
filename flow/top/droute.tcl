# Top detailed routing

set build $::env(TOP_BUILD)
read_db $build/7_repair.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report $build/repair.rpt

# judge the global route after the repair stage
# Detailed routing starts only with no overflow, hold met and setup within
# 25 ps on the global routes. When the ECO stage follows (TOP_ECO, on by
# default), setup may be 70 ps short and hold 15 ps, since that stage
# repairs both on the extracted wires: it took top_route_15 from -58.9 ps on
# the global routes and -52.4 ps after detailed routing to -12.0 ps at
# sign-off (top_eco_4), and inserts its own hold buffers (169 on top_eco_9).
# On the tile's mean-arrival line-up the wideband queue's gated registers
# sit later behind their gate, and one of its shift paths entered at -12.1 ps
# of hold and the bus register at -64.1 ps of setup (top_views_1).
# TOP_TRIAL_ROUTE=1 routes in detail past the gate, for a trial layout that
# the sign-off checks can read while timing is still open.
set file [open $report]
set text [read $file]
close $file
if { ![regexp {overflow markers (\d+)} $text -> markers]
     || ![regexp {setup WNS (\S+) ps, TNS \S+ ps, hold WNS (\S+) ps} $text -> setup hold] } {
  error "no global route figures in $report"
}
set eco_follows [expr {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) ne "0"}]
set setup_bound [expr {$eco_follows ? -70.0 : -25.0}]
set hold_bound [expr {$eco_follows ? -15.0 : 0.0}]
if { $markers > 0 || $setup < $setup_bound || $hold < $hold_bound } {
  if { ![info exists ::env(TOP_TRIAL_ROUTE)] || $::env(TOP_TRIAL_ROUTE) ne "1" } {
    error "global route not ready for detailed routing"
  }
  puts "global route: not ready, routed in detail as a trial"
}
set_routing_layers -signal M2-M7 -clock M5-M7

# route in detail on twelve threads
# The router stops after ten passes. In the last trial the violations fell
# from 13,095 to 203 in twelve passes and then stayed, at three to four
# minutes a pass, and the ECO stage routes again on what is left. The
# router writes its violations every fourth pass too.
set_thread_count 12
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 10 \
  -drc_report_iter_step 4 -verbose 1

# fill the rows
# Fill cells carry no metal beyond the rails, so they go in after routing.
# Each flavour's rows take fillers of their own implant.
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
global_connect
check_placement
write_db $build/8_route.odb

# report what the router left
set violations 0
if { [file exists $build/route_drc.rpt] } {
  set file [open $build/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set file [open $report a]
puts $file "detailed route: $violations violations"
close $file
puts "detailed route: $violations violations"

# save a small picture of the routed top
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/top_route.png
