# Signal nets that the router would leave open
#
# The names of signal nets with two or more pins that have no global-route
# guides (what "guides") or no wires (what "wires"). A net that the
# incremental global route never saw change keeps no guides, and the
# detailed route then leaves it open without counting a violation: three
# clock nets of top_eco_7 were found so only by sign-off's trace of the
# layout.
proc top_unrouted_nets {what} {
  if { $what ni {guides wires} } {
    error "top_unrouted_nets: what is guides or wires, not $what"
  }
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { $what eq "guides" } {
      set missing [expr {[llength [$net getGuides]] == 0}]
    } else {
      set missing [expr {[$net getWire] eq "NULL"}]
    }
    if { $missing } {
      lappend open [$net getName]
    }
  }
  return $open
}
