# Clock balance of a routed level on its extracted parasitics, sourced by flow/eco_buffers.tcl

# The tree stage balances on placement estimates, which the routed clock misses both ways. Long
# wires over open ground go to M6 and M7 and come out faster than the M5 estimate, and wires that
# must go round a partition come out slower. On top-37 the log SRAM's clock came 55 ps earlier than
# estimated and one leaf of a probe gate 20 ps later, and those two set the top's skew.

set balance_reach [expr {15 * $dbu}]
set balance_delay_cell BUFx4_ASAP7_75t_L
set balance_steps 40
set balance_span_limit [expr {40 * $dbu}]
set balance_corners {ss ff}

# partitions count at their clock pin plus the midway latency of their own tree
proc balance_inside_latency {cell corner} {
    foreach lib [get_libs *] {
        if {[get_lib_cells -quiet "[get_name $lib]/$cell"] eq ""} continue
        set file [get_property $lib filename]
        if {![string match *_$corner.lib $file]} continue
        set handle [open $file]
        set text [read $handle]
        close $handle
        set values {}
        foreach side {min max} {
            if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\[^\"\]*\"(\[-0-9.eE+\]+)\"" $text -> value]} {
                error "eco_clock_balance: no ${side}_clock_tree_path in $file"
            }
            lappend values $value
        }
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    error "eco_clock_balance: no $corner view of $cell"
}

# clock sinks of clk: register and macro clock pins, clock gates left out
proc balance_sinks {} {
    global balance_corners
    sta::find_timing_cmd 0
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {[balance_times $pin 1] eq ""} continue
        set offset {}
        foreach corner $balance_corners {
            dict set offset $corner [expr {[$master isBlock] && ![string match fakeram* [$master getName]] \
                ? [balance_inside_latency [$master getName] $corner] : 0.0}]
        }
        lappend sinks [list $pin $iterm $offset]
    }
    return $sinks
}

# arrival of clk at a pin, {ss_min ss_max ff_min ff_max} for corners ss and ff
proc balance_times {pin {quiet 0}} {
    global balance_corners
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach corner $balance_corners {
        foreach side {min max} {
            set time ""
            dict for {key value} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock found
                if {$clock eq "clk" && $found eq $corner} { set time [sta::time_sta_ui $value] }
            }
            if {$time eq "" && $quiet} { return "" }
            if {$time eq ""} { error "eco_clock_balance: no $side arrival of clk at [get_full_name $pin] at $corner" }
            lappend times $time
        }
    }
    return $times
}

# arrival at every sink, its partition's midway latency added
proc balance_measure {sinks} {
    global balance_corners
    sta::find_timing_cmd 0
    set measured {}
    foreach sink $sinks {
        lassign $sink pin iterm offset
        set times {}
        set index 0
        foreach time [balance_times $pin] {
            lappend times [expr {$time + [dict get $offset [lindex $balance_corners [expr {$index / 2}]]]}]
            incr index
        }
        dict set measured $iterm $times
    }
    return $measured
}

# skew at each corner, {ss ff}, with each sink shifted by the change given for its subtree
proc balance_spread {measured {moved {}} {shift {0 0 0 0}}} {
    set low {1e30 1e30}
    set high {-1e30 -1e30}
    set low_sink {"" ""}
    set high_sink {"" ""}
    dict for {iterm times} $measured {
        if {[dict exists $moved $iterm]} { set times [lmap time $times change $shift { expr {$time + $change} }] }
        foreach index {0 1} {
            set early [lindex $times [expr {2 * $index}]]
            set late [lindex $times [expr {2 * $index + 1}]]
            if {$early < [lindex $low $index]} { lset low $index $early; lset low_sink $index $iterm }
            if {$late > [lindex $high $index]} { lset high $index $late; lset high_sink $index $iterm }
        }
    }
    return [list [expr {[lindex $high 0] - [lindex $low 0]}] [expr {[lindex $high 1] - [lindex $low 1]}] \
        $low_sink $high_sink]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc balance_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $iterm }
    }
    return ""
}

# Input pins on the clock path of a sink, from its own driver up to the clock gate that heads its
# branch, that gate's clock pin included.
proc balance_path_pins {sink} {
    set pins {}
    set net [$sink getNet]
    while {1} {
        set driver [balance_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [balance_clock_input $inst]
        if {$input eq ""} break
        lappend pins $input
        if {[string match ICG* [[$inst getMaster] getName]]} break
        set net [$input getNet]
    }
    return $pins
}

# A net carries the clock of the nearest clock gate above it, or the root's.
proc balance_domain {net} {
    global balance_domains
    if {[dict exists $balance_domains [$net getName]]} { return [dict get $balance_domains [$net getName]] }
    set domain root
    set driver [balance_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set domain [$inst getName]
        } else {
            set input [balance_clock_input $inst]
            if {$input ne ""} { set domain [balance_domain [$input getNet]] }
        }
    }
    dict set balance_domains [$net getName] $domain
    return $domain
}

proc balance_sta_pin {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "eco_clock_balance: no single pin $name" }
    return $pin
}

proc balance_net_arrival {net} {
    set driver [balance_driver $net]
    if {$driver eq ""} { return 0.0 }
    set pin [balance_sta_pin $driver]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk ss]} { return "" }
    return [sta::time_sta_ui [dict get $found clk ss]]
}

proc balance_distance {iterm net} {
    lassign [$iterm getAvgXY] - x y
    set nearest 1e30
    foreach other [$net getITerms] {
        lassign [$other getAvgXY] found ox oy
        if {!$found} continue
        set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
    }
    return $nearest
}

# earlier nets of the same clock within reach of a pin, the smallest gain first
proc balance_sources {pin} {
    global balance_reach
    set current [$pin getNet]
    set domain [balance_domain $current]
    set arrival [balance_net_arrival $current]
    set choices {}
    foreach net $::balance_clock_nets {
        if {$net eq $current} continue
        if {[balance_driver $net] eq "" || [balance_domain $net] ne $domain} continue
        set other [balance_net_arrival $net]
        if {$other eq "" || $other >= $arrival - 5.0} continue
        if {[balance_distance $pin $net] > $balance_reach} continue
        lappend choices [list [expr {$arrival - $other}] $net]
    }
    return [lsort -real -index 0 $choices]
}

proc balance_setup_ok {floor} {
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor}]
}

# sinks below a pin's cell
proc balance_subtree {pin} {
    set sinks {}
    set work {}
    foreach iterm [[$pin getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
    }
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
                }
            }
            if {$output ne ""} { lappend work $output } else { dict set sinks $iterm 1 }
        }
    }
    return $sinks
}

# Buffers left driving nothing go, and the net above them is routed again. A buffer on a net
# longer than the span limit stays as a dummy load, so that the long net keeps its wire.
proc balance_remove_unloaded {net} {
    global balance_nets balance_clock_nets
    dict set balance_nets [$net getName] $net
    while {1} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} break
        set driver [balance_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [balance_clock_input $inst]
        set above [$input getNet]
        if {[balance_span $above] > $::balance_span_limit} break
        dict unset balance_nets [$net getName]
        set balance_clock_nets [lsearch -all -inline -not -exact $balance_clock_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set balance_nets [$above getName] $above
        set net $above
    }
}

# delay of the delay cell where the tree already has it, as {ss_min ss_max ff_min ff_max}
proc balance_delay_shift {} {
    global balance_delay_cell
    set shifts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $balance_delay_cell} continue
        set input [balance_clock_input $inst]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$input eq "" || $output eq ""} continue
        lappend shifts [lmap a [balance_times [balance_sta_pin $input]] b [balance_times [balance_sta_pin $output]] { expr {$b - $a} }]
        if {[llength $shifts] == 20} break
    }
    if {![llength $shifts]} { error "eco_clock_balance: no $balance_delay_cell in the clock tree to time" }
    set mean {}
    foreach index {0 1 2 3} {
        set sum 0.0
        foreach shift $shifts { set sum [expr {$sum + [lindex $shift $index]}] }
        lappend mean [expr {$sum / [llength $shifts]}]
    }
    return $mean
}

# Half the perimeter of a net's pins. A net that a step changes is timed on a placement estimate
# and routed again, so the balance changes no net longer than the limit. On run top-39 a 168 um
# leaf net that it changed went from M6 and M7 to M4 and M5 when routed again, and its registers'
# clock came 49 ps later at FF than estimated.
proc balance_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc balance_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc balance_nearest_load {iterm net} {
    lassign [$iterm getAvgXY] - x y
    set best ""
    set nearest 1e30
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        lassign [$other getAvgXY] found ox oy
        if {!$found} continue
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $other
        }
    }
    return $best
}

set balance_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [balance_driver $net] ne ""} { lappend balance_clock_nets $net }
}
set balance_domains [dict create]
set balance_nets [dict create]
set balance_sinks [balance_sinks]
set balance_measured [balance_measure $balance_sinks]
set balance_delay [balance_delay_shift]
set balance_setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $eco_setup_margin)}]
lassign [balance_spread $balance_measured] skew_ss skew_ff
puts [format "eco_clock_balance: routed skew %.1f ps at SS and %.1f ps at FF over %d sinks, setup floor %.1f ps, delay buffer %s" \
    $skew_ss $skew_ff [llength $balance_sinks] $balance_setup_floor [lmap value $balance_delay { format %.1f $value }]]

# Each step makes one change at a pin on the clock path of the latest or the earliest sink. The pin
# takes its clock from an earlier net of the same clock nearby, which also bypasses delay buffers
# ahead of it, or it gets a delay buffer. Every candidate is judged as a shift of the sinks below
# the pin, and the best one is made only if it narrows the skew at one corner and widens it at
# neither. A change that then reads worse, or costs setup below the ECO's margin, is undone. A pin
# is changed once, so that a delay and a bypass cannot take turns.
set balance_advanced 0
set balance_delayed 0
set balance_refused [dict create]
for {set step 0} {$step < $balance_steps} {incr step} {
    lassign [balance_spread $balance_measured] skew_ss skew_ff low_sinks high_sinks
    set trials {}
    foreach late_sink $high_sinks early_sink $low_sinks {
        foreach pin [lrange [balance_path_pins $late_sink] 0 5] {
            # the net that the pin leaves is routed again if it keeps other loads
            if {[balance_loads [$pin getNet]] > 1 && [balance_span [$pin getNet]] > $balance_span_limit} continue
            set here [balance_times [balance_sta_pin $pin]]
            foreach choice [lrange [balance_sources $pin] 0 5] {
                set net [lindex $choice 1]
                if {[balance_span $net] > $balance_span_limit} continue
                set load [balance_nearest_load $pin $net]
                if {$load eq ""} continue
                set shift [lmap a $here b [balance_times [balance_sta_pin $load]] { expr {$b - $a} }]
                lappend trials [list advance $pin $net $shift]
            }
        }
        foreach pin [linsert [lrange [balance_path_pins $early_sink] 0 5] 0 $early_sink] {
            if {[balance_span [$pin getNet]] > $balance_span_limit} continue
            lappend trials [list delay $pin "" $balance_delay]
        }
    }
    set best ""
    foreach trial $trials {
        lassign $trial kind pin net shift
        if {[dict exists $balance_refused $pin]} continue
        lassign [balance_spread $balance_measured [balance_subtree $pin] $shift] new_ss new_ff
        if {$new_ss > $skew_ss + 0.05 || $new_ff > $skew_ff + 0.05} continue
        if {$new_ss > $skew_ss - 0.5 && $new_ff > $skew_ff - 0.5} continue
        set cost [expr {$new_ss + $new_ff}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $kind $pin $net $new_ss $new_ff] }
    }
    if {$best eq ""} break
    lassign $best cost kind pin net expect_ss expect_ff
    set old [$pin getNet]
    if {$kind eq "advance"} {
        $pin disconnect
        $pin connect $net
    } else {
        lassign [$pin getAvgXY] - x y
        lassign [off_partitions $x $y [expr {2 * $dbu}]] x y
        set name eco_clock_delay_$balance_delayed
        insert_buffer -buffer_cell [lindex [get_lib_cells */$balance_delay_cell] 0] -load_pins [list [balance_sta_pin $pin]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
        [$pin getNet] setSigType CLOCK
        lappend balance_clock_nets [$pin getNet]
    }
    dict set balance_refused $pin 1
    set after [balance_measure $balance_sinks]
    lassign [balance_spread $after] after_ss after_ff
    set setup_ok [balance_setup_ok $balance_setup_floor]
    if {!$setup_ok || $after_ss > $skew_ss + 0.5 || $after_ff > $skew_ff + 0.5} {
        puts [format "eco_clock_balance: %s at %s/%s undone, skew %.1f and %.1f ps, setup %s" $kind [[$pin getInst] getName] \
            [[$pin getMTerm] getName] $after_ss $after_ff [expr {$setup_ok ? "kept" : "under $balance_setup_floor ps"}]]
        if {$kind eq "advance"} {
            $pin disconnect
            $pin connect $old
        } else {
            set net [$pin getNet]
            set buffer [[balance_driver $net] getInst]
            $pin disconnect
            $pin connect $old
            set balance_clock_nets [lsearch -all -inline -not -exact $balance_clock_nets $net]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        set balance_measured [balance_measure $balance_sinks]
        continue
    }
    if {$kind eq "advance"} {
        dict set balance_nets [$net getName] $net
        balance_remove_unloaded $old
        incr balance_advanced
    } else {
        dict set balance_nets [$old getName] $old
        incr balance_delayed
    }
    set balance_measured $after
    lassign [balance_spread $balance_measured] skew_ss skew_ff
    puts [format "eco_clock_balance: %s at %s/%s, skew %.1f ps at SS and %.1f ps at FF, %.1f and %.1f expected" $kind \
        [[$pin getInst] getName] [[$pin getMTerm] getName] $skew_ss $skew_ff $expect_ss $expect_ff]
}
puts "eco_clock_balance: $balance_advanced branches moved to an earlier net, $balance_delayed delay buffers"
