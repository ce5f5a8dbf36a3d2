# Repair and detailed placement of one level, reported at the slow corner
set skip_lef 1
source flow/common.tcl

read_db $out/3_1_global.odb
set_dont_use [cell_list flow/cells/dont_use.txt]
read_sdc flow/$level/func.sdc
source $kit_rc
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer

# a buffer at every port, then electrical repair and setup
buffer_ports
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -setup -max_utilization $max_utilization {*}$setup_repair

# legal placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/3_place.odb
write_def $out/3_place.def

estimate_parasitics -placement
source flow/report.tcl
