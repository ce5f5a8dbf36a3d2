# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL, RTL_FILES and OUT from make
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source build/flow/kit/kit.tcl
source flow/$level/config.tcl

proc cell_list {path} {
    set names {}
    foreach line [split [read [set handle [open $path]]] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
    }
    close $handle
    return $names
}

# slow-corner views
set rvt_libs {}
set lvt_libs {}
set macro_libs {}
foreach lib $kit_libs(ss) {
    if {[string match "*_RVT_*" $lib]} { lappend rvt_libs $lib } elseif {[string match "*_LVT_*" $lib]} { lappend lvt_libs $lib } else { lappend macro_libs $lib }
}
foreach lib [concat $rvt_libs $lvt_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach cell [concat [cell_list flow/cells/dont_use.txt] [cell_list flow/cells/synth_dont_use.txt]] {
    lappend dont_use -dont_use $cell
}

# read
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# generic synthesis, hierarchy kept until mapping
synth -top $design_top -noabc
opt_clean -purge

# flops keep their register names
splitnets
yosys rename -wire {t:$_*DFF*}

# flops and logic mapped in RVT
set rvt_args {}
foreach lib $rvt_libs { lappend rvt_args -liberty $lib }
dfflibmap {*}$rvt_args {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc {*}$rvt_args {*}$dont_use -script flow/abc_speed.script -D $clock_period_ps -constr $constraints

# Every cell of the units in lvt_modules takes its LVT twin, of the same footprint and pins. The
# mapping stays the RVT one, which is no larger.
if {[llength $lvt_modules]} {
    select -set lvt_part {*}[lmap module $lvt_modules {string cat $module *}]
    foreach type [tee -q -s result.string select -list-mod =*_ASAP7_75t_R] {
        chtype -set [string range $type 0 end-1]L @lvt_part t:$type %i
    }
}

flatten
opt_clean -purge

# hardened partitions take their default parameters, so the values the front end wrote are dropped
foreach module $synth_blackboxes {
    foreach parameter $blackbox_parameters {
        setparam -unset $parameter t:$module
    }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks and reports
tee -o $out/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $rvt_libs $lvt_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $out/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
