# Constraints, macros and supplies of a placed level, in one mode
set skip_lef 1
source flow/common.tcl
read_db $::env(ODB)
read_sdc flow/$level/$::env(MODE).sdc
puts "check_flow: sdc read"

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which
# would leave every gated register of the shift mode unclocked here. Sign-off times them,
# so scan_en is set free for this check, timed from the first clock.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports scan_en]
}

# Asynchronous inputs are bounded by set_max_delay alone, which check_setup does not count.
# They get an arrival at their own clock's edge here, so the bound is what constrains them.
if {[info exists async_inputs]} {
    foreach {port clock} $async_inputs { set_input_delay 0 -clock $clock [get_ports $port] }
}

# unconstrained endpoints and other set-up faults
puts "check_flow: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check_flow: check_setup end"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros: placed, inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { puts "FAIL: no macro found" }
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { puts "FAIL: macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { puts "FAIL: macro $name has orientation [$inst getOrient]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "FAIL: macro $name overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on a special net that has wires
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} { puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
foreach net {VDD VSS} {
    set dbnet [$block findNet $net]
    if {$dbnet eq "NULL" || [llength [$dbnet getSWires]] == 0} { puts "FAIL: supply net $net has no grid" }
}
puts "check_flow: $open unconnected supply pins, [llength $macros] macros"
puts "check_flow: done"
