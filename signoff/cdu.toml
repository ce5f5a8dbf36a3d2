include = "signoff/cdu.limits.toml"
design = "design.json"

[[macro]]
name = "cdu_bank"
lef = "build/cdu_bank/views/cdu_bank.lef"
lib = { slow = "build/cdu_bank/views/cdu_bank_ss.lib", typical = "build/cdu_bank/views/cdu_bank_tt.lib", fast = "build/cdu_bank/views/cdu_bank_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[[mode]]
name = "func"
sdc = ["flow/cdu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdu/shift.sdc"]

[files]
synth = "build/cdu/1_synth.v"
odb = "build/cdu/3_place.odb"

# Scan ports are timed as core ports, and every port keeps its functional budget in the shift mode.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["task_*"]
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
