# Core complex partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 26,000 cells
cells = 52000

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

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline frozen with the RTL: 83.43 x 72.90 um, from the first synthesis
# with scan at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6100
