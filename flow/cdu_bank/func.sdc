# cdu_bank, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in this mode, and the clock gates' test enables with it.
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
# The timing views for the top are written without the driver, which the top's own nets supply.
if {![info exists ::partition_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one timing view for every corner, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]

# Port budgets from the top's floorplan. Every input comes from a crossbar flop in the top's
# south band and every output goes straight to one, over up to 250 um of buffered wire to the
# far partition. Inputs take 120 ps of clock to output, 250 ps of wire and 80 ps of margin (the
# placed top shows 400 ps). Outputs take 540 ps to the crossbar's verdict queue in the placed top,
# and 60 ps of margin. That leaves the partition 760 ps after an input and 610 ps before an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend data_inputs $port }
}
set_input_delay {*}$outside -max 450 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
