# Timing ECO of one level on its routed layout's own parasitics
set skip_lef 1
set corners {ss tt ff}
source flow/common.tcl

# The first pass reads the routed layout. Where that has hold, slew, capacitance or clock slew to
# repair, the buffer round (flow/eco_buffers.tcl) writes a buffered layout, and a second pass of
# this script makes the threshold-voltage swaps on that one. Where the buffered layout still reads
# a hold miss on its own parasitics, a hold round buffers those endpoints and a further pass
# follows. ECO_BUFFERED counts the rounds before a pass.
set buffered [expr {[info exists ::env(ECO_BUFFERED)] ? $::env(ECO_BUFFERED) : 0}]
read_db [expr {$buffered ? "$out/5_2_buffered.odb" : "$out/5_route.odb"}]

# Extraction drops the router's patches from the database, so the layout goes on from a copy
# written first, and the swaps are made on that copy in a session of its own.
write_db $out/5_2_eco.odb
set_dont_use [cell_list flow/cells/dont_use.txt]
source $kit_rc
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# parasitics of the routed wires, for every corner that sign-off times
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/5_2_eco_routed.spef
foreach corner $corners { read_spef -corner $corner $out/5_2_eco_routed.spef }
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
unset_case_analysis [get_ports scan_en]
foreach corner $corners { read_spef -corner $corner $out/5_2_eco_routed.spef }

set stage [expr {$buffered > 1 ? "5_2_eco_buffered_$buffered" : $buffered ? "5_2_eco_buffered" : "5_2_eco_routed"}]
source flow/stage_report.tcl

proc worst_slack_of {side} {
    set worst 1e30
    foreach name [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]])}]
    }
    return $worst
}
set setup_before [worst_slack_of max]
set hold_before [worst_slack_of min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

proc run_step {script args} {
    global level out
    exec env LEVEL=$level OUT=$out {*}$args openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
        >@ stdout 2>@ stderr
}
if {!$buffered} {
    run_step flow/eco_clock_slew.tcl CORNER=tt
    set handle [open $out/5_2_eco_clock_slew.txt]
    set clock_drivers [llength [lsearch -all -inline -not [split [read $handle] "\n"] {}]]
    close $handle
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts "eco: $slew_misses slew and $cap_misses capacitance misses, $clock_drivers clock drivers to upsize"
    if {$hold_before < 0 || $slew_misses || $cap_misses || $clock_drivers} {
        run_step flow/eco_buffers.tcl
        run_step flow/eco.tcl ECO_BUFFERED=1
        exit
    }
}

# The buffer round times the nets that it changes, the clock nets of its balance among them, on
# placement estimates, and their routed wires can read worse. Where the buffered layout reads hold
# under 5 ps, half the level's margin, on its own parasitics, a hold round buffers the endpoints
# under that floor, up to two rounds. A round that finds nothing to buffer ends them.
set hold_rounds 2
set hold_floor 5.0
if {$buffered && $hold_before < $hold_floor && $buffered <= $hold_rounds} {
    puts [format "eco: hold %.1f ps on the buffered layout, under %.1f ps, so hold round %d follows" \
        $hold_before $hold_floor $buffered]
    run_step flow/eco_buffers.tcl ECO_HOLD_ROUND=$buffered ECO_HOLD_FLOOR=$hold_floor
    set handle [open $reports/5_2_eco_hold_$buffered.txt]
    set inserted [lindex [regexp -inline -line {^hold_buffers_at_endpoints (\d+)$} [read $handle]] 1]
    close $handle
    if {$inserted eq ""} { error "eco: no hold buffer count in $reports/5_2_eco_hold_$buffered.txt" }
    if {$inserted} {
        run_step flow/eco.tcl ECO_BUFFERED=[expr {$buffered + 1}]
        exit
    }
    puts "eco: hold round $buffered found no endpoint to buffer"
}

# Setup is repaired by threshold voltage alone: an RVT cell and its LVT twin share their layout
# but for the implant, so no wire moves.
proc lvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_R$} $master _L twin]} { return "" }
    set cell [get_lib_cells -quiet */$twin]
    if {$cell eq ""} { return "" }
    return [lindex $cell 0]
}
# The swaps go on until setup has the level's margin (eco_swap_margin), if it sets one.
set swapped {}
proc swap_paths {margin args} {
    global swapped
    for {set round 0} {$round < 40} {incr round} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin -sort_by_slack {*}$args]
        if {![llength $path_ends]} break
        set candidates {}
        foreach path_end $path_ends {
            foreach pin [[$path_end path] pins] {
                set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
                # A clock gate's delay is part of its registers' clock, so it keeps its cell.
                if {[string match ICG* [[$inst getMaster] getName]]} continue
                set twin [lvt_twin $inst]
                if {$twin ne ""} { dict set candidates [$inst getName] [list [[$inst getMaster] getName] $twin] }
            }
        }
        if {![dict size $candidates]} break
        dict for {name entry} $candidates {
            lassign $entry old twin
            replace_cell [get_cells $name] $twin
            lappend swapped [list $name $old]
        }
        puts [format "eco: round %d, %d cells to LVT, setup %.1f ps" $round [dict size $candidates] [worst_slack_of max]]
    }
}
set swap_margin [expr {[info exists eco_swap_margin] ? $eco_swap_margin : 0}]
swap_paths $swap_margin

# Flat timing counts the port budgets from the mean clock arrival over every register and SRAM of
# the hierarchy, and sign-off from the mean over the top's own registers. Here each partition's
# sinks count at its clock pin plus the mean latency of its own tree, from a session on the
# partition's routed layout (flow/partition_clock.tcl). The later reference costs the inputs'
# paths setup, and an earlier one the outputs', so those paths are swapped until they also have
# that difference, with 8 ps to spare. On top-39's routed top this estimate lay 2.7 ps under the
# flat session's mean at SS and 1.4 ps under it at FF, and sign-off reads a path a little below
# the ECO.
if {[info exists synth_blackboxes] && [llength $synth_blackboxes]} {
    lassign [::clock_arrival::measure clk] - - own_means
    set sums [dict create]
    set weights [dict create]
    foreach corner $corners {
        dict set sums $corner 0.0
        dict set weights $corner 0
    }
    foreach partition $synth_blackboxes {
        set partition_out [file join [file dirname $out] $partition]
        foreach corner $corners {
            set report $out/5_2_eco_partition_clock_$corner.txt
            run_step flow/partition_clock.tcl LEVEL=$partition OUT=$partition_out CORNER=$corner CLOCK_OUT=$report
            set handle [open $report]
            set text [read $handle]
            close $handle
            if {![regexp -line {^sinks (\d+)$} $text -> sinks] || ![regexp -line {^mean_latency_ps (\S+)$} $text -> latency]} {
                error "eco: no sink count or mean latency in $report"
            }
            dict set inside $partition $corner [list $sinks $latency]
        }
    }
    dict for {pin times} [dict get [::clock_arrival::latencies {}] clk] {
        set cell [[[$pin instance] cell] name]
        dict for {corner time} $times {
            set time [sta::time_sta_ui $time]
            if {$cell in $synth_blackboxes} {
                lassign [dict get $inside $cell $corner] sinks latency
                dict set sums $corner [expr {[dict get $sums $corner] + $sinks * ($time + $latency)}]
                dict set weights $corner [expr {[dict get $weights $corner] + $sinks}]
            } else {
                dict set sums $corner [expr {[dict get $sums $corner] + $time}]
                dict set weights $corner [expr {[dict get $weights $corner] + 1}]
            }
        }
    }
    set later 0.0
    set earlier 0.0
    foreach corner $corners {
        set flat [expr {[dict get $sums $corner] / [dict get $weights $corner]}]
        set own [sta::time_sta_ui [dict get $own_means $corner]]
        puts [format "eco: mean clock arrival at %s %.1f ps over the top's registers, %.1f ps over the hierarchy's %d sinks" \
            $corner $own $flat [dict get $weights $corner]]
        set later [expr {max($later, $flat - $own)}]
        set earlier [expr {max($earlier, $own - $flat)}]
    }
    set input_margin [expr {max($swap_margin, $later + 8.0)}]
    set output_margin [expr {max($swap_margin, $earlier + 8.0)}]
    swap_paths $input_margin -from [all_inputs -no_clocks]
    swap_paths $output_margin -to [all_outputs]
    puts [format "eco: paths from the inputs swapped to %.1f ps of setup, paths to the outputs to %.1f ps" \
        $input_margin $output_margin]
}

# The faster cells must not open a hold miss that was not there.
set hold_after [worst_slack_of min]
if {[llength $swapped] && $hold_after < 0 && $hold_after < $hold_before} {
    foreach entry $swapped {
        lassign $entry name old
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
    }
    puts [format "eco: the swaps took hold to %.1f ps, so all %d were undone" $hold_after [llength $swapped]]
    set swapped {}
}
puts "eco: [llength $swapped] cells swapped to LVT"
if {$hold_before < 0} {
    puts [format "eco: hold %.1f ps is left after the buffer round" $hold_before]
}

set stage 5_2_eco
source flow/stage_report.tcl
set handle [open $reports/5_2_eco_summary.txt a]
puts $handle "swapped_cells [llength $swapped]"
close $handle

set handle [open $out/5_2_eco_swaps.txt w]
foreach entry $swapped {
    lassign $entry name old
    puts $handle [list $name [[[$block findInst $name] getMaster] getName]]
}
close $handle
if {[llength $swapped]} {
    exec env OUT=$out LEVEL=$level openroad -no_init -no_splash -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
}
