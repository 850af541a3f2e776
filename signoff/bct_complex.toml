# Core complex partition: sign-off configuration
include = "signoff/bct_complex.limits.toml"
design = "designs/bct_complex.json"

[[mode]]
name = "func"
sdc = ["constraints/bct_complex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_complex_shift.sdc"]

# Port budgets: the external delay is the period less the setup uncertainty
# less this side's share (half of the period less setup uncertainty and
# boundary skew, rounded down to 10 ps), as the constraints derive it, so
# that this side of each port path is held to 590 ps in func and 4960 ps in
# shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# The top's bench instantiates the SRAM macro around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Unused configuration bits
[[allow]]
what = "unread_input"
names = ["cfg_data_i[12]", "cfg_data_i[13]", "cfg_data_i[14]", "cfg_data_i[15]", "cfg_data_i[16]", "cfg_data_i[17]", "cfg_data_i[18]", "cfg_data_i[19]", "cfg_data_i[20]", "cfg_data_i[21]", "cfg_data_i[22]", "cfg_data_i[23]", "cfg_data_i[24]", "cfg_data_i[25]", "cfg_data_i[26]", "cfg_data_i[27]", "cfg_data_i[28]", "cfg_data_i[29]", "cfg_data_i[30]", "cfg_data_i[31]"]
reason = "the partition's configuration registers QCFG and START hold only bits 11:0 of the write data, and the port keeps the 32-bit width of the top's configuration bus"

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL leaves scan_in_i unread and ties scan_out_o low"

# Power and area of this release, on the workload's power check
# Die of this release, the partition outline re-fitted to 58% starting
# utilization
[[goal]]
figure = "die_area_um2"
max = 5556.0  # release 1.1: 6,082.0 um2 (83.43 x 72.90 um)

[[goal]]
figure = "power_mw"
max = 6.0  # release 1.0: 7.83 mW

[[goal]]
figure = "cell_area_um2"
max = 3658.6  # release 1.0: 3658.6 um2

[files]
synth = "build/bct_complex/1_synth.v"
def = "build/bct_complex/6_final.def"
gds = "build/bct_complex/6_final.gds"
