# cdu top level settings
set design_top cdu
set clock_period_ps 1250

# partition views
set bank_views build/cdu_bank/views
set extra_lefs [list $bank_views/cdu_bank.lef]
set extra_libs(ss) [list $bank_views/cdu_bank_ss.lib]
set extra_libs(tt) [list $bank_views/cdu_bank_tt.lib]
set extra_libs(ff) [list $bank_views/cdu_bank_ff.lib]

# synthesis: the core clock's units in LVT, the register port in RVT
set synth_blackboxes {cdu_bank}
set blackbox_parameters {REQ_QUEUE_DEPTH}
set lvt_modules {cdu_port cdu_crossbar cdu_task_table cdu_abort_walker}

# floorplan
set die_margin 1.08
set channel 12.0
set south_band 30.0
set west_column 145.0
set walker_column 36.0
set north_gap 2.0
set macro_halo 2.0
set tap_distance 25

# scan: the top's own chains, and the partitions' chains by their ports at both levels
set sync_first_stage {first_stage}
set scan_chains {
    {chain8 clk scan_in[8] scan_out[8]}
    {chain9 clk scan_in[9] scan_out[9]}
    {chain10 reg_clk scan_in[10] scan_out[10]}
}
set scan_stripe_width 3.0
set scan_partition_chains {
    u_bank0 {scan_in[0] scan_in[0] scan_in[1] scan_in[1]}
    u_bank1 {scan_in[0] scan_in[2] scan_in[1] scan_in[3]}
    u_bank2 {scan_in[0] scan_in[4] scan_in[1] scan_in[5]}
    u_bank3 {scan_in[0] scan_in[6] scan_in[1] scan_in[7]}
}

# placement
set top_signal_layer M7
set place_density 0.60
set max_utilization 70
set refine_pins 1
set setup_repair {-repair_tns 100}

# clock tree and repair (ps)
# The SRAMs' clock buffers hang on leaf nets up to 150 um long. On M3 such a net read 384 ps
# at global route against the tree's M5 estimate, so clock nets are kept on M5 and above.
set clock_layers M5-M7
set cts_cluster_size 20
set cts_cluster_diameter 40
# The tree stage repairs to 60 ps. Global routing took the worst path of a tree repaired to
# 10 ps down to -92 ps, and a margin of 60 left one path short at the tree (see the run records).
set setup_margin 60
# A hold margin of 30 ps took 15,717 hold buffers, stopped at the buffer limit with -52 ps left at
# the fast corner, and left global routing with overflow after 45 extra iterations (run top-9).
set hold_margin 10
# The ECO upsizes a clock driver whose registers' clock pins are over this at the typical corner,
# 10% under sign-off's clock slew limit of 60 ps there.
set eco_clock_slew_ps 54
# The top's clock is balanced again on its routed arrivals in the ECO (flow/eco_clock_balance.tcl).
set eco_clock_balance 1
set hold_buffer_percent 50
set sram_clock_buffer BUFx12_ASAP7_75t_L

# routing: capacity kept back on each layer, and setup repair at global route
# repair_design and setup repair there took the worst setup from -178 to -1,329 ps, and a
# partition input's hold to -464 ps. Hold repair there with its incremental reroute took the worst
# setup from -60.3 to -109.0 ps and the worst fast-corner hold from -16.3 to -25.0 ps (run top-8).
# Setup repair alone runs there, on the layer capacitance fitted to the extraction of run top-14:
# with the kit's values the global route read -5.4 ps where the routed layout read -91.3 ps, and
# 116 ps of the worst path's loss was coupling on long M5 to M7 nets (see the run records).
set route_repair {setup}
set layer_rc_file flow/cdu/layer_rc.tcl
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
# With M7 as the global router's top layer, its capacity map had M7 closed over the partitions
# wherever their abstract obstructs M6, so no net crossed a partition. The nets from the south band
# to the middle channel went round instead, at twice their length on M2 to M5, and gave 300 slew
# misses at global route (run top-17). M8 is therefore given to the router with no capacity, which
# opens M7 over the partitions and routes no signal above M7.
set route_cover_layer M8
# The drivers of nets across a partition are sized on a straight-line estimate. They are resized
# up to this drive before global route.
set crossing_drive 4

# floorplan targets held by scripts/check_floorplan.py
set check_utilization_min 45
set check_utilization_max 80
set check_die {385 255}
set check_macros {
    u_bank0 R0 146 268
    u_bank1 R0 268 385
    u_bank2 R0 146 268
    u_bank3 R0 268 385
    *u_log* east 0 30
    *u_table* west 30 145
    *u_child* west 30 145
}
set check_partition cdu_bank
set check_channel_max $channel
set check_pin_sides {task_* north reg_* east * south}
set check_top_layer M7

# asynchronous inputs and their domains, for scripts/check_flow.py
set async_inputs {rst_n clk reg_rst_n reg_clk}
# The ECO's threshold-voltage swaps go on until setup at the routed layout has this margin. Paths
# from the inputs and to the outputs also get the difference between the mean clock arrival that
# flat timing counts their budgets from and the one that sign-off counts them from (flow/eco.tcl).
set eco_swap_margin 15
