# Views set-up of one level, below the lines in which make names the level, its SRAMs and partitions

# Set corner (ss, tt or ff) and mode (func or shift) before sourcing this file, or take ss and
# func. FLOW_HOME must point at the OpenROAD flow scripts with the ASAP7 platform. A partition's
# views are taken from NAME/views beside this level's folder unless views_of(NAME) is set.
set views [file dirname [file normalize [info script]]]
if {![info exists corner]} { set corner ss }
if {![info exists mode]} { set mode func }
if {$corner ni {ss tt ff}} { error "$design setup: corner $corner is not ss, tt or ff" }
if {$mode ni {func shift}} { error "$design setup: mode $mode is not func or shift" }
if {![info exists ::env(FLOW_HOME)]} { error "$design setup: FLOW_HOME is not set" }
set platform [file join $::env(FLOW_HOME) platforms asap7]

proc views_file {path} {
    if {![file isfile $path]} { error "views_file: missing $path" }
    return $path
}

proc views_cell_list {path} {
    set handle [open [views_file $path]]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
    }
    close $handle
    return $names
}

# cell lists of the flow
set dont_use_cells [views_cell_list $views/${design}_dont_use.txt]
set clock_tree_cells [views_cell_list $views/${design}_clock_buffers.txt]
set hold_buffer_cells [views_cell_list $views/${design}_hold_buffers.txt]
set fill_cells [views_cell_list $views/${design}_fill.txt]

foreach partition $partitions {
    if {![info exists views_of($partition)]} {
        set views_of($partition) [file normalize [file join $views .. .. $partition views]]
    }
}

# physical views, for OpenROAD
if {[info commands read_lef] ne ""} {
    read_lef [views_file $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor {R L} { read_lef [views_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef] }
    foreach macro $macros { read_lef [views_file $platform/lef/$macro.lef] }
    foreach partition $partitions { read_lef [views_file $views_of($partition)/$partition.lef] }
}

# Liberty of the corner: the kit's RVT and LVT cells at the versions the flow used, never SLVT
set tag [string toupper $corner]
foreach flavor {RVT LVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set base $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$stamp.lib
        read_liberty [views_file [expr {[file isfile $base] ? $base : "$base.gz"}]]
    }
}

# The SRAMs have one typical view, read at every corner.
foreach macro $macros {
    set path $platform/lib/NLDM/$macro.lib
    if {![file isfile $path]} { set path $platform/lib/$macro.lib }
    read_liberty [views_file $path]
}
foreach partition $partitions { read_liberty [views_file $views_of($partition)/${partition}_$corner.lib] }

# netlist, constraints and parasitics
read_verilog [views_file $views/$design.v]
link_design $design
read_sdc [views_file $views/${design}_${mode}_$corner.sdc]
read_spef [views_file $views/${design}_$corner.spef]

# dont-use cells, for OpenROAD's repair commands
if {[info commands set_dont_use] ne ""} { set_dont_use $dont_use_cells }

puts "$design setup: $mode mode at the $corner corner from $views"
