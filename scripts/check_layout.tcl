# Layout targets of the final databases that signoff does not judge
#
#   openroad -no_init -no_splash -exit scripts/check_layout.tcl
#
# Without LAYOUT_LEVEL it checks both levels, one session for each level and corner, prints a
# table and exits non-zero on any miss. LAYOUT_LEVELS can name one level, and LAYOUT_BUILD
# another build folder.

set build [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 2}]
set partition cdu_bank

# targets
# The partition is sized at 50% utilization, and a closed partition may grow by repair and the
# tree, so we accept 45 to 60%. Near square and about 1.5:1 are held to within 10%.
set targets(cdu_bank) {
    utilization {45 60}
    aspect {0.9 1.1}
    top_layer M6
    m6_free 0.3333
}
set targets(cdu) {
    aspect {1.35 1.65}
    top_layer M7
    channel 12.0
}

# Clock targets (ps), as the specification derives them (section Clock tree targets). Skew is
# the latest late rise less the earliest early rise over the registers, the SRAMs and each
# partition at its pin plus the midway latency inside it. Insertion delay is the latest late rise
# at any register of the level, a partition's registers counted at its pin plus its view's
# max_clock_tree_path. Clock gates are no sinks.
set clock_targets {
    ss {skew 100 latency 400}
    ff {skew 100 latency 400}
}

proc need {path} {
    if {![file isfile $path]} { error "missing file $path" }
    return $path
}

# ---------------------------------------------------------------- driver
if {![info exists ::env(LAYOUT_LEVEL)]} {
    set failed 0
    set rows {}
    set levels [expr {[info exists ::env(LAYOUT_LEVELS)] ? $::env(LAYOUT_LEVELS) : "cdu_bank cdu"}]
    foreach level $levels {
        foreach corner {ss ff} {
            set log [file join $build own_checks layout_${level}_$corner.log]
            file mkdir [file dirname $log]
            set ::env(LAYOUT_LEVEL) $level
            set ::env(LAYOUT_CORNER) $corner
            set status [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >& $log} message]
            unset ::env(LAYOUT_LEVEL) ::env(LAYOUT_CORNER)
            set handle [open $log]
            set lines [split [read $handle] "\n"]
            close $handle
            set done 0
            foreach line $lines {
                if {[string match "check_layout: row *" $line]} {
                    lappend rows [list $level $corner {*}[lrange $line 2 end]]
                    if {[lindex $line end] eq "FAIL"} { set failed 1 }
                }
                if {$line eq "check_layout: done"} { set done 1 }
                if {[regexp {^(Error|\[ERROR)} $line]} {
                    puts "check_layout: FAIL $level $corner: $line"
                    set failed 1
                }
            }
            if {$status || !$done} {
                puts "check_layout: FAIL $level $corner: the session did not finish ([lindex [split $message \n] 0]), see $log"
                set failed 1
            }
        }
    }
    puts [format "%-9s %-6s %-28s %14s %18s  %s" level corner item measured target result]
    foreach row $rows {
        lassign $row level corner item measured target result
        puts [format "%-9s %-6s %-28s %14s %18s  %s" $level $corner $item $measured $target $result]
    }
    puts "check_layout: [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}

# ---------------------------------------------------------------- one level at one corner
set level $::env(LAYOUT_LEVEL)
set corner $::env(LAYOUT_CORNER)
set out $build/$level
array set target $targets($level)

proc row {item measured target pass} {
    puts "check_layout: row [list $item] [list $measured] [list $target] [expr {$pass ? "pass" : "FAIL"}]"
}

# timing views of the corner, the partition's own model at the top; the database holds the LEF
source [need $build/flow/kit/kit.tcl]
foreach lib $kit_libs($corner) {
    if {[regexp {_SL_|SLVT} [file tail $lib]]} { error "refusing the SLVT library $lib" }
    read_liberty $lib
}
if {$level ne $partition} {
    read_liberty [need $build/$partition/views/${partition}_$corner.lib]
}
read_db [need $out/6_final.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# Routed shapes of a net as {layer low high}, the y extent of each segment and via enclosure.
# Segments take the layer's default width, which is also the narrowest that a rule gives.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    set shapes {}
    set decoder $::decoder
    $decoder begin $wire
    set layer NULL
    set point ""
    # opcodes: 0 to 3 start a path, 4 and 5 a point, 6 and 7 a via, 8 a patch
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $code {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set point ""
            }
            4 - 5 {
                set next [lrange [$decoder getPoint] 0 1]
                if {$point ne "" && $layer ne "NULL"} {
                    set half [expr {[$layer getWidth] / 2}]
                    set low [expr {min([lindex $point 1], [lindex $next 1]) - $half}]
                    set high [expr {max([lindex $point 1], [lindex $next 1]) + $half}]
                    lappend shapes [list [$layer getName] $low $high]
                }
                set point $next
            }
            6 - 7 {
                set via [expr {$code == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                if {$point ne ""} {
                    foreach box [$via getBoxes] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                        lappend shapes [list [$box_layer getName] [expr {[lindex $point 1] + [$box yMin]}] \
                            [expr {[lindex $point 1] + [$box yMax]}]]
                    }
                }
                set layer [$decoder getLayer]
            }
            8 {
                # Tcl cannot read a patch's offsets, so it counts as a square of the layer's width.
                if {$point ne "" && $layer ne "NULL"} {
                    set half [expr {[$layer getWidth] / 2}]
                    lappend shapes [list [$layer getName] [expr {[lindex $point 1] - $half}] [expr {[lindex $point 1] + $half}]]
                }
            }
        }
    }
    return $shapes
}

# clock tree at this corner
read_spef [need $out/6_final_$corner.spef]
set ::clock_tree_built 1
read_sdc [need flow/$level/func.sdc]
set_propagated_clock [all_clocks]
array set clock_target [dict get $clock_targets $corner]

# rise latency inside a partition, from its timing view
proc inside_latency {cell side} {
    foreach lib [get_libs *] {
        if {[get_lib_cells -quiet "[get_name $lib]/$cell"] eq ""} continue
        set handle [open [get_property $lib filename]]
        set text [read $handle]
        close $handle
        if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\[^\"\]*\"(\[-0-9.eE+\]+)\"" $text -> value]} {
            error "no ${side}_clock_tree_path rise in the view of $cell"
        }
        return $value
    }
    error "no timing view of $cell"
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock
            dict set sinks $clock [sta::get_full_name $pin] $side [sta::time_sta_ui $time]
            dict set sinks $clock [sta::get_full_name $pin] cell $cell
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} { error "no sink of $name has a propagated arrival" }
    set earliest ""
    set latest ""
    set insertion ""
    set counts {}
    dict for {pin sink} [dict get $sinks $name] {
        if {![dict exists $sink min] || ![dict exists $sink max]} { error "$pin has no early or no late arrival" }
        set early [dict get $sink min]
        set late [dict get $sink max]
        set deepest $late
        if {[dict get $sink cell] eq $partition} {
            set low [inside_latency $partition min]
            set high [inside_latency $partition max]
            set early [expr {$early + ($low + $high) / 2.0}]
            set deepest [expr {$late + $high}]
            set late [expr {$late + ($low + $high) / 2.0}]
        }
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        if {$insertion eq "" || $deepest > $insertion} { set insertion $deepest }
    }
    set skew [format %.1f [expr {$latest - $earliest}]]
    set insertion [format %.1f $insertion]
    puts "check_layout: $name over [dict size [dict get $sinks $name]] sinks"
    row "$name skew ps" $skew "<= $clock_target(skew)" [expr {$skew <= $clock_target(skew)}]
    row "$name insertion ps" $insertion "<= $clock_target(latency)" [expr {$insertion <= $clock_target(latency)}]
}

# the geometry does not change with the corner
if {$corner ne "ss"} {
    puts "check_layout: done"
    exit 0
}

# utilization of the core by cells and macros, fillers and taps left out
set area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]
        || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $partition} { lappend partitions $inst }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[info exists target(utilization)]} {
    lassign $target(utilization) low high
    row "utilization %" [format %.1f $utilization] "$low to $high" [expr {$utilization >= $low && $utilization <= $high}]
} else {
    row "utilization %" [format %.1f $utilization] "none" 1
}

# aspect ratio of the die, width over height
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $target(aspect) low high
row "aspect ratio" [format "%.3f (%.1f x %.1f)" $aspect [um [$die dx]] [um [$die dy]]] "$low to $high" \
    [expr {$aspect >= $low && $aspect <= $high}]

# channels between neighbouring partitions, in each direction
if {[info exists target(channel)]} {
    if {[llength $partitions] < 2} { error "fewer than two partitions at $level" }
    set widest 0.0
    foreach a $partitions {
        set abox [$a getBBox]
        set nearest_x ""
        set nearest_y ""
        foreach b $partitions {
            if {$a eq $b} continue
            set bbox [$b getBBox]
            if {[$bbox yMin] < [$abox yMax] && [$bbox yMax] > [$abox yMin] && [$bbox xMin] >= [$abox xMax]} {
                set gap [um [expr {[$bbox xMin] - [$abox xMax]}]]
                if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
            }
            if {[$bbox xMin] < [$abox xMax] && [$bbox xMax] > [$abox xMin] && [$bbox yMin] >= [$abox yMax]} {
                set gap [um [expr {[$bbox yMin] - [$abox yMax]}]]
                if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
            }
        }
        foreach gap [list $nearest_x $nearest_y] {
            if {$gap ne ""} { set widest [expr {max($widest, $gap)}] }
        }
    }
    row "widest channel um" [format %.2f $widest] "<= $target(channel)" [expr {$widest <= $target(channel) + 0.005}]
}

# highest layer of any signal wire
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set highest 0
set highest_name none
set m6_spans {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape name low high
        if {$name eq "M6"} { lappend m6_spans [list $low $high] }
        if {[$net getSigType] in {POWER GROUND}} continue
        set layer [$tech findLayer $name]
        if {[$layer getRoutingLevel] > $highest} {
            set highest [$layer getRoutingLevel]
            set highest_name $name
        }
    }
}
if {!$highest} { error "no routed signal wire in $out/6_final.odb" }
row "highest signal layer" $highest_name "<= $target(top_layer)" [expr {$highest <= $top_level}]

# M6 tracks that no shape of the partition touches along the whole width: wires, vias,
# supply straps, pins and macro obstructions
if {[info exists target(m6_free)]} {
    set m6 [$tech findLayer M6]
    set grid [$block findTrackGrid $m6]
    if {$grid eq "NULL"} { error "no M6 track grid" }
    set tracks [lsort -integer -unique [$grid getGridY]]
    set tracks [lmap y $tracks {expr {$y > [$die yMin] && $y < [$die yMax] ? $y : [continue]}}]
    set spans $m6_spans
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set y [lindex [$box getViaXY] 1]
                    foreach cut [$via getBoxes] {
                        if {[$cut getTechLayer] eq $m6} { lappend spans [list [expr {$y + [$cut yMin]}] [expr {$y + [$cut yMax]}]] }
                    }
                } elseif {[$box getTechLayer] eq $m6} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6} { lappend spans [list [$box yMin] [$box yMax]] }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m6} {
                lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
                break
            }
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    set used 0
    set index 0
    foreach y $tracks {
        while {$index < [llength $merged] && [lindex $merged $index 1] <= $y} { incr index }
        if {$index < [llength $merged] && [lindex $merged $index 0] < $y} { incr used }
    }
    set free [expr {double([llength $tracks] - $used) / [llength $tracks]}]
    row "free M6 tracks" [format "%.1f%% of %d" [expr {100 * $free}] [llength $tracks]] \
        [format ">= %.1f%%" [expr {100 * $target(m6_free)}]] [expr {$free >= $target(m6_free) - 1e-6}]
}

puts "check_layout: done"
