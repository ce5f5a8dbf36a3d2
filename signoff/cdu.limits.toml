# cdu: top level of the conflict detection unit, with four cdu_bank partitions.
kind = "block"
kit = "asap7"
cells = 100000                     # twice the top's corrected plan of 50,000 cells, which keeps the state of 256 tasks in flip-flops

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_2048x39 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["task_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_verdict_cycles"
max = 12

[[goal]]
figure = "bench_lookups_per_1000_cycles"
min = 2000

# outline at RTL freeze: about 380 x 257 um, the four partitions with 12 um channels, the south band and the west column
[[goal]]
figure = "die_area_um2"
max = 97600
