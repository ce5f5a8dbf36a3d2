# cdu_bank: one bank partition of the conflict detection unit, placed four times at the top.
# The partition's port budgets follow the top's floorplan and are set in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 18000                      # twice the corrected plan of 9,000 cells at queue depth 8

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x34 = 1.5, fakeram_256x128 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# outline at RTL freeze: cells and SRAMs at 50% utilization, about 104 x 105 um
[[goal]]
figure = "die_area_um2"
max = 11000
