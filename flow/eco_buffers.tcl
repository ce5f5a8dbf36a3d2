# Buffer round of the timing ECO on a routed level: clock drivers upsized where their registers'
# clock slew is over target at the typical corner, slew and capacitance repair, setup repair and
# hold buffers, on the routed layout's own parasitics. Only new and resized cells move, and only
# the nets on their pins are routed again, globally and in detail.
#
# With ECO_HOLD_ROUND set to N, this is hold round N instead, on a buffered layout whose own
# parasitics still read a hold miss (flow/eco.tcl). Such a round places only the hold buffers at
# the endpoints, and routes their nets.
set skip_lef 1
set corners {ss tt ff}
source flow/common.tcl

set hold_round [expr {[info exists ::env(ECO_HOLD_ROUND)] ? $::env(ECO_HOLD_ROUND) : 0}]
set suffix [expr {$hold_round ? "hold_$hold_round" : "buffers"}]
read_db [expr {$hold_round ? "$out/5_2_eco.odb" : "$out/5_route.odb"}]
set_dont_use [cell_list flow/cells/dont_use.txt]
source $kit_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports
# The constraints set the ports' budgets against the mean clock arrival that they measure when
# read, so the routed parasitics are read first, as in flow/eco.tcl. Read the other way round, the
# arrival lacked the clock wires: on run top-32 this round read setup at -32.9 ps where the ECO
# read -13.3 ps, and its hold repair left an input at +10.0 ps that read -5.5 ps once routed.
foreach corner $corners { read_spef -corner $corner $out/5_2_eco_routed.spef }
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
unset_case_analysis [get_ports scan_en]
# The resizer gives a net that it changes new parasitics only from an estimate of its own. With
# none (EST-0027), the new nets had no wire at all: slew repair put a BUFx2 on a route of 52 fF,
# which cost 65 ps of setup once routed, and hold repair read +10 ps where the routed layout read
# -1.6 ps (run top-14). The routed parasitics stand for every net that they name, and the resizer
# estimates the nets that it changes from their placement.
foreach corner $corners { read_spef -corner $corner $out/5_2_eco_routed.spef }
est::set_parasitics_src placement
proc report_estimate {step} {
    puts [format "eco_buffers: %s, setup %s ps, hold %s ps, %d slew and %d capacitance misses" $step \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_estimate "routed"
set_global_routing_layers

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
global_route -start_incremental

# a location beside a partition or SRAM for a point on it, just off its nearest edge
proc off_partitions {x y margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set choices [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        return [lrange [lindex [lsort -real -index 0 $choices] 0] 1 2]
    }
    return [list $x $y]
}

# the level's hold margin, and the floor under which a hold round buffers an endpoint
set hold_margin 10
if {$hold_round} { set hold_round_floor $::env(ECO_HOLD_FLOOR) }

set upsized 0
set slew_upsized {}
set slew_left {}
set repeaters 0
if {!$hold_round} {
    # Clock drivers listed by flow/eco_clock_slew.tcl take the next drive strength of their kind: a
    # buffer the next one in the clock tree's list, a clock gate the next ICG of its threshold voltage.
    proc drive_of {name} {
        regexp {x([0-9]+)} $name -> drive
        return $drive
    }
    proc next_drive {master} {
        if {[string match BUF* $master]} {
            set ladder [cell_list flow/cells/clock_buffers.txt]
        } elseif {[regexp {^ICGx[0-9]+(_ASAP7_75t_[RL])$} $master -> vt]} {
            set ladder [lmap cell [get_lib_cells */ICGx*$vt] {
                expr {[get_property $cell dont_use] ? [continue] : [get_name $cell]}
            }]
        } else {
            return ""
        }
        set best ""
        foreach name $ladder {
            if {[drive_of $name] <= [drive_of $master]} continue
            if {$best eq "" || [drive_of $name] < [drive_of $best]} { set best $name }
        }
        return $best
    }
    set handle [open $out/5_2_eco_clock_slew.txt]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        lassign $line name slew output
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco_buffers: no clock driver $name" }
        set master [[$inst getMaster] getName]
        # A driver whose own output is under the target loses its slew in the wire, which a larger
        # cell cannot win back. Its net would also be routed again, and global routing gives a leaf
        # clock net the signal layers: on run top-15 six such nets went from M6 and M7 to M2 and M3
        # and their registers' slew rose by 31 to 74 ps.
        if {$output < $eco_clock_slew_ps} {
            puts "eco_buffers: clock driver $name ($master, $output ps out, $slew ps at its registers) is limited by its wire, left as routed"
            continue
        }
        set larger [next_drive $master]
        if {$larger eq ""} {
            puts "eco_buffers: clock driver $name ($master, $slew ps at its registers) has no larger drive"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr upsized
    }
    close $handle
    puts "eco_buffers: $upsized clock drivers upsized"

    report_estimate "clock drivers upsized"

    # setup floor of the clock balance, and margin of the setup repair below
    set eco_setup_margin 20
    if {[info exists eco_clock_balance] && $eco_clock_balance} {
        source flow/eco_clock_balance.tcl
        report_estimate "clock balanced"
    }

    # Nets with pins on both sides of a partition stay as routed, with their cells. The resizer
    # puts its buffers on a straight line over the partition, legalization moves them up to 43 um back
    # into the channel beside the driver, and the new net is routed around the partition on M2 to M4.
    # Two such buffers cost 224 ps of setup on run top-15. A resized cell would also trade its nets'
    # extracted parasitics for a straight-line estimate.
    set across [nets_across_partitions]
    set held {}
    foreach net $across {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "BLOCK" && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    puts "eco_buffers: [llength $across] nets across a partition and their [llength $held] cells kept as routed"

    repair_design -max_utilization $max_utilization
    report_estimate "after slew and capacitance repair"
    # Setup repair on the same parasitics, with a margin for the placement estimates on the changed
    # nets and for the detailed route that follows. On run top-14's routed top, slew repair took setup
    # from -91.3 to -68.1 ps and this repair to -14.3 ps, as estimated here.
    # Setup repair sizes cells and swaps threshold voltage only, since every other move disconnects a
    # pin, which a net across a partition refuses (ODB-0372).
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization {*}$setup_repair \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    report_estimate "after setup repair"
    # Hold buffers go beside their loads, so these nets are open to them.
    foreach net $across { $net setDoNotTouch 0 }
    foreach inst $held { $inst setDoNotTouch 0 }

    # A net kept as routed gets no buffer from slew repair, so a slew miss left on one is repaired at
    # its driver: a buffer of this level takes the next drive strength of its threshold voltage until
    # the net's loads are within their limit, timed on the net's routed parasitics. On run top-24 a
    # BUFx5 and a BUFx4 in the channel between two partitions drove nets of about 200 um round a
    # partition, at 349.7 and 320.9 ps against 320 ps at the slow corner.
    proc slew_misses {} {
        with_output_to_variable text { report_check_types -max_slew -violators }
        set pins {}
        foreach line [split $text "\n"] {
            if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
            if {$name ni $pins} { lappend pins $name }
        }
        if {[sta::max_slew_violation_count] && ![llength $pins]} {
            error "eco_buffers: [sta::max_slew_violation_count] slew misses, none read from the report"
        }
        return $pins
    }
    proc larger_buffers {master} {
        if {![regexp {^BUFx([0-9]+)f?(_ASAP7_75t_[RL])$} $master -> drive vt]} { return {} }
        set ladder {}
        foreach cell [get_lib_cells */BUFx*$vt] {
            if {[get_property $cell dont_use]} continue
            set name [get_name $cell]
            regexp {^BUFx([0-9]+)} $name -> size
            if {$size > $drive} { lappend ladder [list $size $name] }
        }
        return [lmap entry [lsort -integer -index 0 $ladder] { lindex $entry 1 }]
    }
    foreach name [slew_misses] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "eco_buffers: no pin $name" }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK" || [$driver getName] in $slew_upsized} {
            if {$name ni $slew_left} { lappend slew_left $name }
            continue
        }
        set master [[$driver getMaster] getName]
        set ladder [larger_buffers $master]
        if {![llength $ladder]} {
            lappend slew_left $name
            continue
        }
        foreach larger $ladder {
            $driver swapMaster [[ord::get_db] findMaster $larger]
            if {$name ni [slew_misses]} break
        }
        lappend slew_upsized [$driver getName]
        puts "eco_buffers: slew miss at $name: its driver [$driver getName] from $master to [[$driver getMaster] getName]"
    }
    foreach name [slew_misses] {
        if {$name ni $slew_left} { lappend slew_left $name }
    }
    puts "eco_buffers: [llength $slew_upsized] drivers upsized for slew, [llength $slew_left] slew misses left: [lrange $slew_left 0 9]"
    report_estimate "after slew repair at the drivers"
    # A miss that the largest driver leaves lies in the wire. On run top-34 a BUFx24 drove bank 0's
    # probe register in the south band from the middle channel over 6.8 kohm and 41 fF of wire, with
    # 22.6 ps of slew at its output and 359.2 ps at the register against 320 ps; the tree stage's
    # placement estimate had read 182.7 ps. Such a wire gets a repeater for the loads over the limit,
    # halfway between the driver and those loads, or where halfway lies on a partition, just outside
    # the partition's nearest edge. A second repair_design here stopped on the incremental global
    # route (RSZ-0074).
    set repeater_cell BUFx12f_ASAP7_75t_R
    set far_loads [dict create]
    foreach name $slew_left {
        set pin [sta::find_pin $name]
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        dict lappend far_loads [$net getName] $name
    }
    dict for {net_name loads} $far_loads {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            puts "eco_buffers: slew misses on $net_name have no cell driver, left: $loads"
            continue
        }
        lassign [$driver getLocation] dx dy
        set lx 0.0
        set ly 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getLocation] x y
            set lx [expr {$lx + $x / double([llength $loads])}]
            set ly [expr {$ly + $y / double([llength $loads])}]
        }
        lassign [off_partitions [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}] [expr {2 * $dbu}]] x y
        insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater_cell] 0] -load_pins [get_pins $loads] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
        puts [format "eco_buffers: repeater eco_repeater_%d on %s at (%.1f, %.1f) um for %d loads, %.1f um from the driver" \
            $repeaters $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads] \
            [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
        incr repeaters
    }
    if {$repeaters} {
        set slew_left [slew_misses]
        puts "eco_buffers: [llength $slew_left] slew misses left after $repeaters repeaters: [lrange $slew_left 0 9]"
        report_estimate "after the repeaters"
    }

    # Hold repair to the level's margin of 10 ps. At 20 ps, on run top-37's routed top, it put a
    # buffer at nearly every one of the 5,787 endpoints under 20 ps (5,929 BUFx2 in all, 11,700 nets
    # to route again), and the incremental detailed route did not converge. At 10 ps it put 775 there.
    # Hold repair buffers a path from an input at the port, and then times the input's net on its pins
    # alone (run top-27), so every path from that input pays more than it estimates. On top-37's
    # routed top it buffered task_report_ready for the walker's task_report_valid (-10.0 ps of hold),
    # which took the register port's clock gate from +57.1 to +21.8 ps of setup as estimated, and to
    # -11.4 ps once the clock was balanced. Paths from the inputs are left to the endpoint buffers
    # below, which stand at the endpoint alone.
    set_false_path -hold -from [all_inputs -no_clocks]
    repair_hold
    unset_path_exceptions -hold -from [all_inputs -no_clocks]
    report_estimate "after hold repair"
}

# Hold repair can stop short of its margin (RSZ-0064), as it did at +7.7 ps against 10 ps on run
# top-34, and a path that this round changes is timed on estimates: there the routed layout read
# up to 11.2 ps less than the estimate, and an input estimated at +7.7 ps read -3.5 ps. Each
# endpoint under 10 ps, and each under 20 ps whose worst hold path has a net on a new or resized
# cell, gets a hold buffer of its own just ahead of it, up to three rounds. Every other path is
# timed on its routed parasitics. On top-37's routed top this put 157 buffers, and 933 cells were
# new in all (1,773 nets to route again), counted by a run of this round up to that count.
# A hold round works on routed parasitics throughout, and buffers the endpoints under the floor
# that flow/eco.tcl gives it, and those that its own buffers leave under 20 ps.
set endpoint_margin 20
set untouched_floor [expr {$hold_round ? $hold_round_floor : $hold_margin}]
proc hold_short_pins {margin} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {[get_pins -quiet $name] eq ""} continue
        if {$name ni $pins} { lappend pins $name }
    }
    return $pins
}
set hold_buffer_cell [lindex [cell_list flow/cells/hold_buffers.txt] 0]
proc changed_since_routed {inst} {
    global before
    set name [$inst getName]
    return [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
}
proc path_touched {path_end} {
    foreach path_pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $path_pin]
        if {$db_pin eq "NULL" || $db_pin eq ""} continue
        set net [$db_pin getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[changed_since_routed [$iterm getInst]]} { return 1 }
        }
    }
    return 0
}
set hold_prefix [expr {$hold_round ? "eco_hold$hold_round" : "eco_hold"}]
set hold_inserted 0
set hold_routed [dict create]
for {set round 0} {$round < 3} {incr round} {
    set short [hold_short_pins $endpoint_margin]
    if {![llength $short]} break
    foreach name $short {
        set pin [get_pins $name]
        # beside the pin, or off the edge of the partition or SRAM that it is on
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} { error "eco_buffers: no location for the pin $name" }
        lassign [off_partitions $x $y [expr {2 * $dbu}]] x y
        set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
        if {$path_end eq ""} { error "eco_buffers: no hold path to $name" }
        if {[get_property $path_end slack] >= $untouched_floor && ![path_touched $path_end]} {
            dict set hold_routed $name 1
            continue
        }
        # a buffer costs its setup path up to about 25 ps at the slow corner
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < 40.0} {
            puts [format "eco_buffers: hold at %s is left as it is, with %.1f ps of setup" $name $setup_slack]
            continue
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_buffer_cell] 0] -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${hold_prefix}_$hold_inserted -net_name ${hold_prefix}_net_$hold_inserted
        incr hold_inserted
    }
    report_estimate "hold round $round, [llength $short] endpoints under $endpoint_margin ps"
}
puts "eco_buffers: $hold_inserted hold buffers inserted at endpoints under $untouched_floor ps, or under $endpoint_margin ps on a changed path; [dict size $hold_routed] endpoints under $endpoint_margin ps left on routed paths"
# A hold round with nothing to buffer leaves the layout as it is, and writes no database.
if {$hold_round && !$hold_inserted} {
    set handle [open $reports/5_2_eco_${suffix}.txt w]
    puts $handle "hold_buffers_at_endpoints 0"
    close $handle
    exit
}

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    if {[changed_since_routed $inst]} { lappend changed $inst }
}
legalize_only $changed

# The nets on a changed cell's pins are routed again, globally and in detail. Every other net
# keeps its wire.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
if {[info exists balance_nets]} {
    dict for {name net} $balance_nets { dict set nets $name $net }
}
puts "eco_buffers: [llength $changed] new or resized cells, [dict size $nets] nets routed again globally"
# On run top-24 the incremental route of 661 nets left 2 overflows on M6, which stopped the stage
# (GRT-0116). The detailed route that follows clears such a few, and its markers are counted.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_2_eco_${suffix}_congestion.rpt

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Nets on the pins that a stopped detailed route reports without an access point
proc nets_without_access {log} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach line [split $log "\n"] {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]
            && ![regexp {DRT-0073\] No access point for (\S+) \(} $line -> pin]} continue
        set split [string last / $pin]
        set owner [string range $pin 0 [expr {$split - 1}]]
        set term [string range $pin [expr {$split + 1}] end]
        if {$owner eq "PIN"} {
            set bterm [$block findBTerm $term]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set inst [$block findInst $owner]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    return $nets
}

# The global route's cover layer is no signal layer: without this the detailed route took its
# guides onto M8, 153 um of it on run top-24.
set_routing_layers -signal M2-$top_signal_layer -clock $clock_layers

# Routing the touched nets alone once stopped in the third iteration on the partition, with
# DRT-1231 on a register whose nets had not been touched. The nets on the pins that the router
# names lose their wires as well and the route runs again, and after three stops every net is
# routed afresh.
set route [list detailed_route -output_drc $reports/5_2_eco_${suffix}_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30]
set released $nets
set destroyed [destroy_wires [dict values $released]]
set route_path incremental
set tries 1
puts "eco_buffers: detailed route of [dict size $released] nets, $destroyed wires destroyed"
while {[catch {tee -variable route_log $route} message]} {
    set more [dict create]
    dict for {name net} [nets_without_access $route_log] {
        if {![dict exists $released $name]} { dict set more $name $net }
    }
    puts "eco_buffers: detailed route stopped with $message, [dict size $more] more nets named"
    incr tries
    if {$tries > 3 || ![dict size $more]} {
        set route_path afresh
        incr destroyed [destroy_wires [$block getNets]]
        puts "eco_buffers: detailed route of every net afresh, $destroyed wires destroyed in all"
        {*}$route
        break
    }
    set released [dict merge $released $more]
    incr destroyed [destroy_wires [dict values $more]]
    puts "eco_buffers: detailed route of [dict size $released] nets, $destroyed wires destroyed in all"
}
puts "eco_buffers: detailed route $route_path after $tries tries, $destroyed wires destroyed"

set markers [drc_markers $reports/5_2_eco_${suffix}_drc.rpt]
puts "eco_buffers: $markers DRC markers after detailed routing"
filler_placement [cell_list flow/cells/fill.txt]
global_connect
check_placement -verbose
set handle [open $reports/5_2_eco_${suffix}.txt w]
puts $handle "clock_drivers_upsized $upsized"
puts $handle "slew_drivers_upsized [llength $slew_upsized]"
puts $handle "slew_misses_left_before_route [llength $slew_left]"
puts $handle "slew_repeaters $repeaters"
puts $handle "hold_buffers_at_endpoints $hold_inserted"
puts $handle "cells_changed [llength $changed]"
puts $handle "nets_routed [dict size $nets]"
puts $handle "route_path $route_path"
puts $handle "route_tries $tries"
puts $handle "wires_destroyed $destroyed"
puts $handle "drc_markers $markers"
close $handle
write_db $out/5_2_buffered.odb
