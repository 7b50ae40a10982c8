# Clock arrivals at register pins, for the stages after the fix stage
#
# The port-skew bound takes each port register's clock arrival at one
# corner as the midpoint of its early and late arrival. The ECO stage has
# its own copy of this reading (eco_bus_arrival in eco.tcl), written before
# this file; it stays there until that stage is changed for another reason,
# since a change of its text runs the stage again.

# the midpoint of the early and late rising arrival of clk at a pin, in ps,
# at one corner; no arrival there stops the stage
proc top_clock_midpoint {pin_name corner} {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    error "clock pins: no pin $pin_name"
  }
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]] } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $early eq "" || $time < $early } {
        set early $time
      }
      if { $late eq "" || $time > $late } {
        set late $time
      }
    }
    $paths finish
  }
  if { $early eq "" } {
    error "clock pins: no arrival of clk at $pin_name at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# the clock pins of the registers that a clock cell drives, through the
# buffers and gates of the tree below it
proc top_clock_register_pins {inst} {
  set pins {}
  set front [list $inst]
  while { [llength $front] } {
    set next {}
    foreach driver $front {
      foreach output [$driver getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if { [$iterm isOutputSignal] } {
            continue
          }
          set sink [$iterm getInst]
          set master [[$sink getMaster] getName]
          if { [string match BUF* $master] || [string match ICG* $master] } {
            lappend next $sink
          } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
            lappend pins "[$sink getName]/CLK"
          }
        }
      }
    }
    set front $next
  }
  return $pins
}
