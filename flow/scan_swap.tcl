# Scan flops in place of the plain ones, all but the synchronizers' first stages.
# SDFH has only QN, as DFFHQN has, so the swap keeps the logic. odb refuses a master with more
# pins, so each flop is made again under its own name. Scan inputs are tied low (one tie cell
# for every eight flops) until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster [lindex [cell_list flow/cells/tie.txt] 1]]
set swapped 0
set kept {}
set tie_net NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size flavor]} continue
    if {[regexp $sync_first_stage [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    if {$swapped % 8 == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 8}]]
        set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$swapped / 8}]]
        [$tie findITerm L] connect $tie_net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept: $kept"
