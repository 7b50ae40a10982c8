# Clock ECO on the routed top
#
# Sourced by the ECO stage on the routed database, after the routed wires'
# extraction is read and before timing repair, so that repair sees the new
# clock arrivals. Four edits, each judged on the extracted wires at the slow
# corner:
#   1. leaf buffers that stand away from their registers move among them;
#   2. tile clock pins with a slow input edge get a buffer of their own;
#   3. the AXI tree is delayed to the core tree, as the clock stage aims;
#   4. the loader's bus register gets one buffer stage of useful skew.
# Each edit prints one line starting with "clock eco:".

proc clock_eco_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc clock_eco_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Worst slew at a pin over the loaded corners (the slow one binds), in ps
proc clock_eco_slew {pin} {
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    error "clock eco: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Clock-pin slew limit of the sign-off at typical is 60 ps. The slow corner
# reads the same or more on these wire-bound pins (tile 4's pin: 144 ps slow,
# 137 ps typical on top_eco_4), so the slow corner is held to it here.
set clock_eco_limit 60.0

set block [ord::get_db_block]

# 1. leaf buffers beside their registers
# On top_eco_4 the leaf buffers of wideband entries 14, 8, 1, 15 and 5 stood
# at x = 691 to 694 um, east of tile 7's register file (x = 679 to 688 um),
# and their registers at x = 667 to 676 um west of it: 29 register clock
# pins saw 58 to 157 ps at typical. A leaf buffer whose registers all lie
# more than 5 um from it, and one of which sees more than the limit, moves
# to the median of its registers; legalisation follows with the repair.
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] == 0 } {
    continue
  }
  set registers 1
  foreach iterm $sinks {
    if { ![[$iterm getInst] isCore] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      set registers 0
      break
    }
  }
  if { !$registers } {
    continue
  }
  set xs [lsort -real [lmap iterm $sinks {clock_eco_um [[$iterm getBBox] xCenter]}]]
  set ys [lsort -real [lmap iterm $sinks {clock_eco_um [[$iterm getBBox] yCenter]}]]
  lassign [$driver getLocation] driver_x driver_y
  set driver_x [clock_eco_um $driver_x]
  set driver_y [clock_eco_um $driver_y]
  set nearest 1e9
  foreach x $xs y $ys {
    set nearest [expr {min($nearest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [clock_eco_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
  }
  if { $nearest <= 5.0 || $worst <= $clock_eco_limit } {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex $xs $middle]
  set y [lindex $ys $middle]
  $driver setLocation [clock_eco_dbu $x] [clock_eco_dbu $y]
  $driver setPlacementStatus PLACED
  puts [format "clock eco: leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d registers, worst slew %.1f ps" \
    [$driver getName] $driver_x $driver_y $x $y [llength $sinks] $worst]
  incr moved
}
puts "clock eco: $moved leaf buffers moved to their registers"

# 2. tile clock pins
# Each pair of tiles shares a BUFx16f in the pin channel with its taps, and
# on top_eco_4 tile 4's pin, 107 um from it across the keep-out's side,
# saw 137 ps at typical; tiles 5, 0 and 1 saw 70 to 91 ps. A pin over the
# limit gets a BUFx16f of its own in the channel 3 um below it, so that the
# long wire ends on a buffer's input and the tile sees a sharp edge.
set buffered 0
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_tile_$index] findITerm clk]
  set pin [get_pins u_tile_$index/clk]
  set slew [clock_eco_slew $pin]
  if { $slew <= $clock_eco_limit } {
    continue
  }
  set box [$iterm getBBox]
  set x [clock_eco_um [$box xCenter]]
  set y [expr {[clock_eco_um [[[$block findInst u_tile_$index] getBBox] yMin]] - 3.0}]
  # insert_buffer appends a number to both names
  set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name clk_tile_pin_$index -net_name clk_tile_pin_${index}_net]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "clock eco: tile %d clock pin at %.1f ps gets a buffer at (%.1f, %.1f) um" $index $slew $x $y]
  incr buffered
}
puts "clock eco: $buffered tile clock pins buffered"

# 3. AXI tree to the core tree
# The clock stage delays the AXI tree until its registers are within 15 ps
# of the core registers' mean on the placement estimate. On the routed wires
# of top_eco_4 they came 55 ps or more ahead, the earliest registers of the
# hierarchy (388.9 ps at slow against the core's 405.2 to 511.7 ps). The
# same aim is kept here on the extracted wires, with the same buffer.
set axi_port [$block findBTerm axi_aclk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_x [clock_eco_um [$axi_box xCenter]]
set axi_y [expr {[clock_eco_um [$axi_box yMax]] + 6.0}]
set core_mean [mean_clock_arrival clk slow]
set axi_before [mean_clock_arrival axi_aclk slow]
set added 0
while { [mean_clock_arrival axi_aclk slow] < $core_mean - 15.0 && $added < 6 } {
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $axi_x $axi_y] -buffer_name axi_eco_delay_$added
  incr added
}
puts [format "clock eco: %d buffers ahead of the axi_aclk tree, its registers from %.1f to %.1f ps (core mean %.1f ps)" \
  $added $axi_before [mean_clock_arrival axi_aclk slow] $core_mean]

# 4. useful skew at the bus register
# The channel port's inputs reach the loader's bus register at the tiles'
# midpoint over 350 um of repeated wire, and the register was clocked 52 ps
# before the mean that the port's budget counts from: sign-off read -12.0 ps
# at slow on top_eco_4 (19 endpoints), flat timing -33.8 ps. Its outputs had
# 92 ps of setup slack or more, its inputs 76 ps of hold slack or more. One
# buffer stage (about 30 ps at slow) goes ahead of its clock gate's clock pin
# and ahead of each leaf's flops that no group gate clocks. The sign-off's
# port-skew bound (50 ps from the port registers' mean) then still holds for
# the report registers, which stay about 28 ps before that mean.
set group [$block findGroup bus_register]
# The clock gate that a flop's clock comes through, if any, traced back
# over the tree's buffers
proc clock_eco_gate {iterm} {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach one [$net getITerms] {
      if { [$one isOutputSignal] } {
        set driver [$one getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set gates {}
set leaves [dict create]
foreach inst [$group getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach inst [$group getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set gate [clock_eco_gate [$inst findITerm CLK]]
  if { $gate eq "" || $gate ni $gates } {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
  }
}
set skewed 0
foreach gate $gates {
  set location [list [clock_eco_um [lindex [$gate getLocation] 0]] [clock_eco_um [lindex [$gate getLocation] 1]]]
  insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $location -buffer_name bus_skew_$skewed
  puts "clock eco: bus register gate [$gate getName] gets one buffer stage"
  incr skewed
}
dict for {net pins} $leaves {
  set xs {}
  set ys {}
  foreach name $pins {
    set inst [$block findInst [string range $name 0 end-4]]
    lappend xs [clock_eco_um [lindex [$inst getLocation] 0]]
    lappend ys [clock_eco_um [lindex [$inst getLocation] 1]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # one get_pins a name: a list of escaped names does not match
  set loads {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "clock eco: no pin $name"
    }
    lappend loads $pin
  }
  insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $x $y] -buffer_name bus_skew_$skewed
  puts "clock eco: [llength $pins] bus register flops on $net get one buffer stage"
  incr skewed
}
puts "clock eco: $skewed buffers of useful skew at the bus register"
