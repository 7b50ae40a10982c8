# Top routing fix after the ECO stage
#
# The ECO stage's detailed route can end its passes with a few violations
# left. On the first run with the bus register's skew buffers it stopped
# after its 20 passes with 29 (26 shorts and 3 spacing markers on M1), all at
# the pins of those buffers, which stand two to four in a row at one spot,
# and of the cells beside them. This stage moves apart the cells around each
# violation that the router lists, with one site of padding on each side,
# takes the wires of every net on those cells and on the listed nets, and
# routes them again. Then it chooses cells on the paths that still miss
# setup on the extracted wires to swap to their SLVT twins, which changes no
# wire, and fix_apply.tcl swaps them in the routed database. Before all
# that, it applies the driver sizes for slew that fix_size.tcl chose, and
# moves and routes them like the cells at a violation.

set build $::env(TOP_BUILD)
read_db $build/9_eco.odb
# the libraries once, for the route around the violations and for the swap
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sized_boxes {}

# read the ECO stage's violations
set report $build/eco_drc.rpt
if { ![file exists $report] } {
  error "fix: no violation report $report"
}
set file [open $report]
set text [read $file]
close $file
set nets {}
set boxes {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
    foreach source $sources {
      if { [regexp {^net:(.+)$} $source -> name] } {
        lappend nets $name
      }
    }
  } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
}
# the driver sizes for slew that fix_size.tcl chose on the extracted wires
# Each sized cell is moved and routed again like the cells at a violation,
# its box counting as one.
set file [open $build/fix/sizes.txt]
set sizes [split [string trim [read $file]] "\n"]
close $file
set sized 0
foreach line $sizes {
  if { $line eq "" } {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "fix: no instance $name or master $master_name for a size"
  }
  $inst swapMaster $master
  set box [$inst getBBox]
  lappend sized_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr sized
}
puts "fix: $sized drivers sized for slew"
set nets [lsort -unique $nets]
set markers [regexp -all {violation type:} $text]
if { [llength $boxes] != $markers } {
  error "fix: $markers violations in $report but [llength $boxes] boxes read"
}
puts "fix: $report lists $markers violations on [llength $nets] nets"

# A signal net that the ECO stage's route left without wires cannot be
# mended here: the incremental global route gives no guides to a net that
# it did not see change (three skew-buffer nets of the first top_eco_7,
# whose buffers went in before that route started; the ECO stage now
# starts it first and checks the guides).
source [file join [file dirname [info script]] netcheck.tcl]
set open [top_unrouted_nets wires]
if { [llength $open] } {
  error "fix: [llength $open] signal nets without wires in 9_eco.odb: [lrange $open 0 9]"
}

set boxes [concat $boxes $sized_boxes]
if { [llength $nets] > 0 || [llength $sized_boxes] > 0 } {
  set_routing_layers -signal M2-M7 -clock M5-M7
  # The clock trunk's rule (cts.tcl) asks for twice the spacing on M6 and
  # M7, 64 nm, but the technology LEF's spacing table asks 72 nm beside a
  # wire wider than 33 nm, and the trunk's wires are 96 nm wide. The router
  # keeps other nets at the rule's spacing from a wire that carries it, so
  # on top_fix_6 it put a data net that it routed here again 64 nm beside a
  # trunk wire on M6, which the sign-off routing check counts as a spacing
  # violation. The routes that this stage adds keep the table's 72 nm; the
  # trunk's own wires stay as they are.
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if { $trunk_rule eq "NULL" } {
    error "fix: no non-default rule clock_trunk"
  }
  foreach name {M6 M7} {
    set layer_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer $name]]
    if { $layer_rule eq "NULL" } {
      error "fix: the rule clock_trunk has no $name rule"
    }
    $layer_rule setSpacing [expr {max([$layer_rule getSpacing], round(0.072 * $dbu))}]
    puts "fix: clock_trunk spacing on $name [expr {double([$layer_rule getSpacing]) / $dbu}] um"
  }
  remove_fillers
  # the cells within 1 um of a violation
  set moved {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] || $inst in $moved } {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if { [$box xMax] >= ($x1 - 1.0) * $dbu && [$box xMin] <= ($x2 + 1.0) * $dbu
           && [$box yMax] >= ($y1 - 1.0) * $dbu && [$box yMin] <= ($y2 + 1.0) * $dbu } {
        lappend moved $inst
        break
      }
    }
  }
  puts "fix: [llength $moved] cells within 1 um of a violation or a sized driver"
  # legalise them again with padding, all other cells held
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # take the wires of the listed nets and of every net on the moved cells
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  set unrouted 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "fix: no net $name"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "fix: the wires of $unrouted nets go"
  global_route -end_incremental
  set_thread_count 12
  detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter 20 -drc_report_iter_step 4
  filler_placement [concat {*}[lmap flavour {R L SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
  global_connect
  check_placement
  set file [open $build/fix_drc.rpt]
  set left [regexp -all {violation type:} [read $file]]
  close $file
  puts "fix: $left violations left"
  set open [top_unrouted_nets wires]
  if { [llength $open] } {
    error "fix: [llength $open] signal nets without wires after the route: [lrange $open 0 9]"
  }
}

# setup repair by threshold voltage on the extracted wires
# On top_eco_7 three quantizer paths missed setup by up to 10.9 ps at SS
# after the ECO stage's route, which its own repair had met on the global
# routes; most of their cells were SLVT already, but the capturing flop
# (SDFHx1, RVT) and two gates were not. Swapping flavours moves no wire.
# The extraction orders the database's wires again, and a net whose router
# stub of 3 nm ended in an extension of 0 then lost 6 nm of its wire in the
# GDS (lvs on the first top_eco_8, two places). So the routed database is
# written first, and the next stage (fix_apply.tcl) applies the swaps to it.
file mkdir $build/fix
write_db $build/fix/routed.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/fix/route.spef
read_spef -corner slow $build/fix/route.spef
read_spef -corner fast $build/fix/route.spef
puts [format "fix: before the swap, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
source [file join [file dirname [info script]] vtswap.tcl]
# The margin of 3 ps covers the stage's reading against sign-off's, which
# matched to 0.1 ps on the quantizer's paths of top_eco_7; a cell swapped
# keeps 15 ps of hold slack at its output.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set swapped [top_vt_swap 3.0 15.0 8]
set file [open $build/fix/swaps.txt w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne [dict get $masters [$inst getName]] } {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
set slew_over [llength [top_slew_violators 320.0]]
puts "fix: $slew_over pins over the slew limit of 320 ps after the sizes and swaps"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
puts [format "fix: %d cells swapped to SLVT; setup WNS %.1f ps, hold WNS %.1f ps; SLVT %d of %d core cells" \
  $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slvt $cells]
