include = ["signoff/cdu.limits.toml", "signoff/cdu_power_sources.toml"]
design = "design.json"
# the top's layout checks run on 56,000 cells and four partitions
patience = 3

[[macro]]
name = "cdu_bank"
lef = "build/cdu_bank/views/cdu_bank.lef"
gds = "build/cdu_bank/views/cdu_bank.gds"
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

# Reserved bits of the interface
[[allow]]
what = "constant_output"
names = ["task_report_data[8]", "task_report_data[9]", "task_report_data[10]", "task_report_data[11]", "task_report_data[12]", "task_report_data[13]"]
reason = "bits 13 to 8 of the report word are 0 by the interface specification, section Reports"

[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "HASH_CTRL, the only writable register, holds bits 12 to 0 and reads 0 above them (interface specification, section Registers), so the upper write bits are not stored"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack_clk_domain", "u_reg_port.restart_clk_domain"]
reason = "request and acknowledge of the four-phase handshake, and the core reset's restart flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
reason = "the core reset is asserted asynchronously outside and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.first_stage"]
reason = "the register port's reset is asserted asynchronously outside and released through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_write", "u_reg_port.request_wdata"]
to = ["u_reg_port.rdata_clk_domain", "u_reg_port.error_clk_domain", "u_reg_port.hash_ctrl"]
reason = "held in reg_clk while the request is high, and read in clk only while the synchronized request is high and the acknowledge is not yet raised"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_clk_domain", "u_reg_port.error_clk_domain"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_error"]
reason = "held in clk from the access until the request falls, through a core reset too, and captured in reg_clk only in the cycle the synchronized acknowledge rises"

[[mode]]
name = "func"
sdc = ["flow/cdu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdu/shift.sdc"]

# The bump sources are generated from the floorplan by make power-sources.
[[rebuilt]]
committed = "signoff/cdu_power_sources.toml"
built = "build/cdu/power_sources.toml"

[files]
synth = "build/cdu/1_synth.v"
odb = "build/cdu/6_final.odb"
gds = "build/cdu/6_final.gds"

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
