# Top routing fix after the ECO stage
#
# The ECO stage's detailed route can end its passes with a few violations
# left. On the first run with the bus register's skew buffers it stopped
# after its 20 passes with 29 (26 shorts and 3 spacing markers on M1), all at
# the pins of those buffers, which stand two to four in a row at one spot,
# and of the cells beside them. This stage moves apart the cells around each
# violation that the router lists, with one site of padding on each side,
# takes the wires of every net on those cells and on the listed nets, and
# routes them again. With no violation listed and no skew buffer it copies
# the database.

set build $::env(TOP_BUILD)
read_db $build/9_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set nets [lsort -unique $nets]
set markers [regexp -all {violation type:} $text]
if { [llength $boxes] != $markers } {
  error "fix: $markers violations in $report but [llength $boxes] boxes read"
}
puts "fix: $report lists $markers violations on [llength $nets] nets"

# The ECO stage's skew buffers at the bus register go in before its
# incremental global route starts, and the route from guides left three of
# their nets without wires while it counted no violation (lvs on
# top_eco_7). Their nets are routed here again.
set skew_nets {}
set skew_cells {}
foreach inst [$block getInsts] {
  if { [string match *bus_eco_skew_* [$inst getName]] } {
    lappend skew_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend skew_nets [$net getName]
      }
    }
  }
}
set skew_nets [lsort -unique $skew_nets]
puts "fix: [llength $skew_nets] nets on the ECO stage's skew buffers"
lappend nets {*}$skew_nets
set nets [lsort -unique $nets]

if { [llength $nets] > 0 } {
  source [file join [file dirname [info script]] corners.tcl]
  set_routing_layers -signal M2-M7 -clock M5-M7
  remove_fillers
  # the cells within 1 um of a violation, and the skew buffers
  # Two to four skew buffers stand in a row, abutting, and three of their
  # nets got no wire while the router counted no violation; sign-off's trace
  # of the layout finds them open. With a site of padding on each side they
  # stand apart. On top_eco_7 the three nets still got neither guides nor
  # wires after this, after their loads were connected again and after
  # their wires' removal (three fix runs): the cause is not yet known.
  set moved $skew_cells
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
  puts "fix: [llength $moved] cells within 1 um of a violation or skew buffers"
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
  set unwired 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "fix: no net $name"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    } else {
      # A net without wires would stay out of the incremental route, which
      # takes only the nets that change: one of its loads is connected
      # again, meant to give it guides (on top_eco_7 it did not).
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $net
          incr unwired
          break
        }
      }
    }
  }
  puts "fix: the wires of $unrouted nets go, and $unwired nets without wires are routed too"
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
}
write_db $build/9_fix.odb
