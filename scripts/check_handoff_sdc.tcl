# Hand-off views of each level read alone in plain OpenSTA, against the slack that sign-off found
#
#   sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl
#
# HANDOFF_VIEWS and SIGNOFF_REPORT name each level's views folder and sign-off report, with % for
# the level (build/%/views and build/signoff/%/report.json by default). HANDOFF_LEVELS can name
# fewer levels.

set levels [expr {[info exists ::env(HANDOFF_LEVELS)] ? $::env(HANDOFF_LEVELS) : {cdu_bank cdu}}]
set modes {func shift}
set corners {ss ff}
set tolerance_ps 1.0
set views_pattern [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/%/views"}]
set report_pattern [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "build/signoff/%/report.json"}]
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/own_checks/handoff_sdc"}]
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set threads [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty file $path" }
    return $path
}

# ---------------------------------------------------------------- driver
if {![info exists ::env(HANDOFF_LEVEL)]} {
    file mkdir $out
    set failures {}
    set rows {}
    foreach level $levels {
        set views [string map [list % $level] $views_pattern]

        # the whole hand-off set
        set expected [list $level.gds $level.lef $level.v ${level}_setup.tcl]
        foreach list {dont_use clock_buffers hold_buffers fill} { lappend expected ${level}_$list.txt }
        foreach corner {ss tt ff} {
            lappend expected ${level}_$corner.lib ${level}_$corner.spef
            foreach mode $modes { lappend expected ${level}_${mode}_$corner.sdc }
        }
        foreach name $expected {
            if {[catch {need [file join $views $name]} message]} { lappend failures "$level: $message" }
        }

        set report [string map [list % $level] $report_pattern]
        if {[catch {need $report} message]} {
            lappend failures "$level: $message"
            set report_text ""
        } else {
            set handle [open $report]
            set report_text [read $handle]
            close $handle
        }

        foreach mode $modes {
            foreach corner $corners {
                set key "$level $mode $corner"

                # Sign-off's worst setup and hold slack of this mode and corner, and its worst
                # paths to the outputs (ns)
                set tag [string toupper $corner]
                set expected_ps {}
                foreach figure [list setup_slack_${mode}_${tag}_ns hold_slack_${mode}_${tag}_ns] {
                    if {[regexp "\"$figure\":\\s*($number)\\s*\[,\}\]" $report_text -> value]} {
                        lappend expected_ps [expr {$value * 1000.0}]
                    } else {
                        lappend failures "$key: cannot read $figure from $report"
                        lappend expected_ps ""
                    }
                }
                foreach item [list output_setup/$mode/$tag output_hold/$mode/$tag] {
                    if {[regexp "\"name\":\\s*\"$item\",\\s*\"status\":\\s*\"\\w+\",\\s*\"text\":\\s*\"($number) ns" $report_text -> value]} {
                        lappend expected_ps [expr {$value * 1000.0}]
                    } else {
                        lappend failures "$key: cannot read item $item from $report"
                        lappend expected_ps ""
                    }
                }

                # the views alone, in a session of their own
                set log [file join $out ${level}_${mode}_$corner.log]
                set ::env(HANDOFF_LEVEL) $level
                set ::env(HANDOFF_MODE) $mode
                set ::env(HANDOFF_CORNER) $corner
                set status [catch {exec timeout 1800 sta -no_init -no_splash -exit [info script] >& $log} message]
                unset ::env(HANDOFF_LEVEL) ::env(HANDOFF_MODE) ::env(HANDOFF_CORNER)
                set handle [open $log]
                set lines [split [read $handle] "\n"]
                close $handle

                set result {}
                set problems {}
                foreach line $lines {
                    if {[regexp "^check_handoff: result ($number) ($number) ($number) ($number)\$" $line -> setup hold output_setup output_hold]} {
                        set result [list $setup $hold $output_setup $output_hold]
                    }
                    if {[string match "check_handoff: FAIL *" $line]} { lappend problems [string range $line 20 end] }
                    # Kit Liberty quirks (timing groups on output pins) are let through.
                    if {[regexp {^Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port} $line]} continue
                    if {[regexp {^(Error|Warning)|\[(ERROR|WARNING) } $line]} { lappend problems $line }
                }
                if {![llength $result]} {
                    lappend problems "no result: the session stopped ([lindex [split $message \n] 0])"
                    set result {{} {} {} {}}
                } elseif {$status} {
                    lappend problems "the session ended with an error: [lindex [split $message \n] 0]"
                }

                foreach quantity {setup hold "output setup" "output hold"} found $result wanted $expected_ps {
                    set row [list $level $mode $corner $quantity]
                    if {$found eq "" || $wanted eq ""} {
                        lappend rows [concat $row - - -]
                        continue
                    }
                    set difference [expr {$found - $wanted}]
                    lappend rows [concat $row [format %.2f $found] [format %.2f $wanted] [format %+.2f $difference]]
                    if {abs($difference) > $tolerance_ps} {
                        lappend problems [format "%s slack %.2f ps against sign-off's %.2f ps" $quantity $found $wanted]
                    }
                }
                foreach problem $problems { lappend failures "$key: $problem" }
            }
        }
    }

    puts [format "%-9s %-6s %-6s %-13s %10s %10s %7s" level mode corner slack hand-off sign-off diff]
    foreach row $rows { puts [format "%-9s %-6s %-6s %-13s %10s %10s %7s" {*}$row] }
    puts "(worst slack in ps, from the hand-off views and from sign-off's report; logs in $out)"
    foreach failure [lrange $failures 0 39] { puts "check_handoff: FAIL $failure" }
    if {[llength $failures] > 40} { puts "check_handoff: ... [expr {[llength $failures] - 40}] more" }
    puts "check_handoff: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
    exit [expr {[llength $failures] > 0}]
}

# ---------------------------------------------------------------- one session: one level, mode and corner
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views [string map [list % $level] $views_pattern]
sta::set_thread_count $threads

# The constraints must stand alone, with nothing of the sign-off installation.
set handle [open [need $views/${level}_${mode}_$corner.sdc]]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
    if {![string match "#*" $line] && [regexp {signoff|mean_clock_arrival|at_mean_arrival|-reference_pin} $line]} {
        puts "check_handoff: FAIL the constraints still depend on sign-off: $line"
    }
}

source [need $views/${level}_setup.tcl]

if {[llength [info commands *mean_clock_arrival]] || [llength [info commands *at_mean_arrival]]} {
    puts "check_handoff: FAIL the sign-off helper was loaded"
}
foreach library [get_libs *] {
    if {[regexp {SLVT|_SL_} [get_name $library]]} { puts "check_handoff: FAIL SLVT library [get_name $library] loaded" }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in the shift mode. We free scan_en there, and sign-off's shift figures
# agree only with that.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# worst paths to the outputs, as sign-off reports them apart
proc worst_output_slack {side} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no path to an output" }
    return $worst
}

puts [format "check_handoff: result %.4f %.4f %.4f %.4f" [worst_slack -max] [worst_slack -min] \
    [worst_output_slack max] [worst_output_slack min]]
