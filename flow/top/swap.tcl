# Top setup swap at the slow corner alone
#
# The stages before this one time both corners in one session and read the
# constraints ahead of the SPEF, so they count the port budgets from another
# register than sign-off (see one_corner.tcl). This session loads the slow
# corner alone and the fix stage's extracted wires first, as sign-off does,
# and chooses SLVT twins on the paths under the margin; the skew stage
# swapped masters only, so those wires still hold. The next session
# (swap_apply.tcl) judges each swap's hold at the fast corner and writes the
# database, and the last (swap_report.tcl) times the result at SS.

set build $::env(TOP_BUILD)
set ::env(TOP_CORNER) slow
read_db $build/9_skew.odb
source [file join [file dirname [info script]] one_corner.tcl]
if { ![file exists $build/fix/route.spef] } {
  error "swap: no extraction $build/fix/route.spef of the fix stage"
}
read_spef $build/fix/route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts [format "swap: before, setup WNS %.1f ps, TNS %.1f ps at the slow corner alone" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# choose the swaps
# Hold here is the slow corner's, so the floor is a formality; the fast
# corner's session below applies the fix stage's floor of 15 ps.
source [file join [file dirname [info script]] vtswap.tcl]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set swapped [top_vt_swap 3.0 0.0 8]
# advance the latest registers' clock leaf
# Flat timing at SS across the hierarchy clocks ten of the quantizer's flops
# latest (554.0 ps) and the keep-out hop's flops earliest (453.9 ps), a skew
# of 100.02 ps against 100 ps (project clock check on top_swap_1); the next
# latest group lies 5.1 ps earlier. The leaf buffer of the top's latest flop
# goes to its SLVT twin, which clocks that group earlier.
set latest ""
set latest_time ""
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]] } {
    continue
  }
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]] } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $early eq "" || $time < $early } { set early $time }
      if { $late eq "" || $time > $late } { set late $time }
    }
    $paths finish
  }
  if { $early eq "" } {
    continue
  }
  set midpoint [expr {($early + $late) / 2.0}]
  if { $latest_time eq "" || $midpoint > $latest_time } {
    set latest $pin
    set latest_time $midpoint
  }
}
set leaf ""
set clock_net [[sta::sta_to_db_pin $latest] getNet]
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set leaf [$iterm getInst]
  }
}
if { $leaf eq "" } {
  error "swap: no cell drives the clock of [get_full_name $latest]"
}
set leaf_master [[$leaf getMaster] getName]
if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $leaf_master -> base flavour] } {
  $leaf swapMaster [[ord::get_db] findMaster ${base}SL]
  incr swapped
}
puts [format "swap: latest flop %s at %.1f ps at SS, its clock leaf %s %s -> %s" [get_full_name $latest] \
  $latest_time [$leaf getName] $leaf_master [[$leaf getMaster] getName]]

file mkdir $build/swap
set file [open $build/swap/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $masters [$inst getName]] } {
    puts $file [list [$inst getName] [dict get $masters [$inst getName]] $master]
  }
}
close $file
puts [format "swap: %d cells chosen; setup WNS %.1f ps, TNS %.1f ps at the slow corner alone" \
  $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
