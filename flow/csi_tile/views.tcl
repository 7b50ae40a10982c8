# csi_tile timing view of one corner

# Load one corner alone
# With several corners loaded, the fast view takes the slow clock-to-output, which would hide
# hold misses at the top.
source $::env(FLOW_DIR)/csi_tile/settings.tcl
source $::env(FLOW_DIR)/csi_tile/route_settings.tcl
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
set build $::env(BUILD_DIR)

# Read the final layout, or the clock tree's for an early view
# An early view lets the top build its tree before the tile is routed. Its parasitics are the
# placement estimate, so the top must be balanced again on the final views.
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "cts"} {
    read_db $build/cts/csi_tile.odb
    source $::env(FLOW_DIR)/common/parasitics.tcl
    estimate_parasitics -placement
} else {
    read_db $build/final/csi_tile.odb
    read_spef $build/final/csi_tile.spef
}

# Read the constraints without input drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the
# view is written from a copy of the functional SDC without set_driving_cell.
set source [open $::env(PROJECT_ROOT)/constraints/csi_tile_func.sdc]
set text [read $source]
close $source
set view_sdc $build/views/csi_tile_view.sdc
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

set library $build/views/csi_tile_$view_corner.lib
write_timing_model -library_name csi_tile_$view_corner -cell_name csi_tile $library
puts "views: wrote $library"

# Write the abstract and the resolved constraints once
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/csi_tile.lef
    write_sdc $build/views/csi_tile.sdc
    puts "views: wrote $build/csi_tile.lef and $build/views/csi_tile.sdc"
}

# Table the registers' mean clock arrival against the clock transition
# The view's clock tree arcs give the earliest and the latest register at an ideal edge, and
# their midpoint lies 6 ps before the registers' mean at SS. The mean also grows by about
# 20 ps with the 50 to 80 ps of transition that the top brings to clk. The top lines its own
# registers up to this mean.
set clock_table $build/views/csi_tile_${view_corner}_clock.txt
set table [open $clock_table w]
puts $table "# clk transition (ps), mean clock arrival of the registers after clk (ps)"
foreach clock_slew {0 20 50 80 110 140} {
    set_input_transition $clock_slew [get_ports clk]
    puts $table [format "%d %.2f" $clock_slew [mean_clock_arrival clk]]
}
close $table
puts "views: wrote $clock_table"

# Time every port from an ideal edge
# write_timing_model sets the derates aside and drives every port with an ideal edge, so its
# checks leave out the tile's on-chip variation and the slews that the top brings to the pins.
# The ports are timed again here against two virtual clocks of the same period. The port
# budgets of the SDC are set false, since OpenSTA can't remove a delay with a reference pin.
set period [get_property [get_clocks clk] period]
create_clock -name view_launch -period $period
create_clock -name view_capture -period $period
set_clock_uncertainty 0 [get_clocks clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock view_launch -add_delay $data_inputs
set_output_delay 0 -clock view_capture -add_delay [all_outputs]
set_false_path -from [get_clocks clk] -through $data_inputs
set_false_path -through [all_outputs] -to [get_clocks clk]
set_false_path -from [get_clocks view_launch] -to [get_clocks view_capture]

# Slack of one port for one edge, as a number
proc port_slack {port property} {
    set value [get_property $port $property]
    if {[string match -nocase *inf* $value] || abs($value) > 1e20} { return "" }
    return $value
}

# Measure the setup and hold margins with the derates
# A margin is the data delay less the clock latency plus the flop's own check, taken late
# and early as the SDC's derates give them. The top adds no derate to a check, so the margin
# must carry it. Each margin is tabled against the clock and the data transition at the pins.
set clock_slews {20 50 80 110}
set data_slews {5 30 80 160 320}
set margins [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach {check edge property offset} [list setup_rising rise slack_max_rise $period \
                setup_rising fall slack_max_fall $period hold_rising rise slack_min_rise 0 hold_rising fall slack_min_fall 0] {
                set slack [port_slack $port $property]
                if {$slack eq ""} continue
                dict lappend margins $name,$check,$edge [format %.5f [expr {$offset - $slack}]]
            }
        }
    }
}
puts "views: measured [dict size $margins] check tables over [llength $clock_slews] clock and [llength $data_slews] data transitions"

# Measure the clock-to-output delays
# The top derates the model's clock-to-output arcs as it does any cell, so these are timed
# without the derates, late for the view and early for its hold twin. write_timing_model
# times them from an ideal clock edge, late only, and its load correction does not match the
# timed paths, so every table is timed here over clock transition and load.
unset_timing_derate
set_input_transition 5 $data_inputs
set loads {1 3 6 12 24 48 96}
set delays [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach load $loads {
        set_load $load [all_outputs]
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach {edge late early} {rise slack_max_rise slack_min_rise fall slack_max_fall slack_min_fall} {
                set slack [port_slack $port $late]
                if {$slack eq ""} continue
                dict lappend delays $name,$edge,late [format %.5f [expr {$period - $slack}]]
                dict lappend delays $name,$edge,early [format %.5f [port_slack $port $early]]
            }
        }
    }
}
puts "views: measured [dict size $delays] clock-to-output tables over [llength $clock_slews] clock transitions and [llength $loads] loads"

# Liberty rows of a table measured row by row
proc table_rows {values count} {
    set rows {}
    for {set index 0} {$index < [llength $values]} {incr index $count} {
        lappend rows "\"[join [lrange $values $index [expr {$index + $count - 1}]] {, }]\""
    }
    return [join $rows {, }]
}

# Rewrite the checks and the clock-to-output delays as tables
# Every constraint that write_timing_model gave as a scalar gets its measured table, and every
# clock-to-output delay its table over clock transition and load. The early twin differs
# only in the clock-to-output delays, and the top reads it for hold (read_liberty -min).
set source [open $library]
set lines [split [read $source] \n]
close $source
set early_library [file rootname $library]_early.lib
foreach {side target} [list late $library early $early_library] {
    set written {}
    set pin ""
    set type ""
    set replaced 0
    set skip 0
    foreach line $lines {
        if {$skip} {
            if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
            continue
        }
        if {$side eq "early" && [regexp {^library \((\S+)\) \{} $line -> name]} {
            set line "library (${name}_early) \{"
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
        regexp {^\s*timing_type : (\S+);} $line -> type
        if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
            lappend written "${indent}lu_table_template(view_check) \{" \
                "${indent}  variable_1 : related_pin_transition;" \
                "${indent}  variable_2 : constrained_pin_transition;" \
                "${indent}  index_1(\"[join $clock_slews {, }]\");" \
                "${indent}  index_2(\"[join $data_slews {, }]\");" \
                "${indent}\}" \
                "${indent}lu_table_template(view_delay) \{" \
                "${indent}  variable_1 : input_net_transition;" \
                "${indent}  variable_2 : total_output_net_capacitance;" \
                "${indent}  index_1(\"[join $clock_slews {, }]\");" \
                "${indent}  index_2(\"[join $loads {, }]\");" \
                "${indent}\}"
        }
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
            if {![dict exists $margins $pin,$type,$edge]} { error "no measured $type margin for $edge at $pin" }
            set values [table_rows [dict get $margins $pin,$type,$edge] [llength $data_slews]]
            lappend written "$indent${edge}_constraint(view_check) \{" "$indent  values($values);" "$indent\}"
            set skip 1
            incr replaced
            continue
        }
        if {$type eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\(\S+\) \{} $line -> indent edge]} {
            if {![dict exists $delays $pin,$edge,$side]} { error "no clock-to-output measure for $edge at $pin" }
            set values [table_rows [dict get $delays $pin,$edge,$side] [llength $loads]]
            lappend written "${indent}cell_$edge\(view_delay) \{" "$indent  values($values);" "$indent\}"
            set skip 1
            incr replaced
            continue
        }
        lappend written $line
    }
    set file [open $target w]
    puts -nonewline $file [join $written \n]
    close $file
    puts "views: rewrote $replaced tables of $target"
}
