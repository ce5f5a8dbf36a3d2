# Clock sinks of a routed partition at one corner, for the top's ECO: how many register and SRAM
# clock pins the partition's tree reaches, and their mean latency from its clock port
set skip_lef 1
source flow/common.tcl

read_db $out/6_final.odb
read_spef $out/6_final_$corner.spef
set partition_views 1
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
read_spef $out/6_final_$corner.spef
set_clock_latency -source 0 [all_clocks]

# Every sink counts, the SRAMs among them, as in a flat session of the whole design.
set sinks [dict get [::clock_arrival::latencies {}] clk]
set sum 0.0
dict for {pin corners} $sinks {
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
}
set count [dict size $sinks]
if {!$count} { error "partition_clock: no sink of clk in $level" }

set handle [open $::env(CLOCK_OUT) w]
puts $handle [format "sinks %d" $count]
puts $handle [format "mean_latency_ps %.2f" [sta::time_sta_ui [expr {$sum / $count}]]]
close $handle
puts [exec cat $::env(CLOCK_OUT)]
