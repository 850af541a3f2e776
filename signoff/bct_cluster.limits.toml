# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the top's own estimate of 18,000 cells
cells = 36000

[timing]

# Core clock, 800 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Sample stream: 500 ps input delay, outputs as the result stream
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Result stream: 560 ps output delay, inputs as the sample stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Reset and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Every pin in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro counts 1.2 mW
[power]
macro_mw.fakeram7_256x32 = 1.2

# Beamforming workload with the feeder at full rate
[[goal]]
figure = "bench_cmacs_per_cycle"
min = 5.0

# Outline frozen with the RTL: 293.058 x 332.370 um, two columns of four
# partitions with channels of at most 12 um and the centre strip
[[goal]]
figure = "die_area_um2"
max = 97500
