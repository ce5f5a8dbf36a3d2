# Slow-corner timing and area of the placed level
set reports $out/reports
file mkdir $reports

report_tns > $reports/3_place_tns.txt
report_wns >> $reports/3_place_tns.txt
report_worst_slack -max >> $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/3_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set scan 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match SDFH* [$master getName]]} { incr scan }
    if {[string match DFF* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set handle [open $reports/3_place_summary.txt w]
puts $handle "level $level"
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "cells $cells"
puts $handle "scan_flops $scan"
puts $handle "plain_flops $flops"
puts $handle [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $reports/3_place_summary.txt]

# boxes for the layout picture
set handle [open $reports/3_place_boxes.txt w]
set box [$block getDieArea]
puts $handle "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match *_L [$master getName]]} {
        set kind lvt
    } else {
        set kind rvt
    }
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} { puts $handle "band [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $handle "pin [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
}
close $handle
