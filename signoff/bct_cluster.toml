include = "signoff/bct_cluster.limits.toml"
design = "design.json"

# Flat extraction and timing of 60,000 cells and 32 macros take their time
patience = 3

# The partition's views, as the partition flow writes them. Before they
# exist, an early check gives the outline abstract that the top flow draws
# and empty timing and layout views (-D partition_lef=... -D partition_slow=
# and so on).
[vars]
partition_lef = "build/bct_complex/bct_complex.lef"
partition_slow = "build/bct_complex/bct_complex_SS.lib"
partition_typical = "build/bct_complex/bct_complex_TT.lib"
partition_fast = "build/bct_complex/bct_complex_FF.lib"
partition_gds = "build/bct_complex/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bct_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_cluster_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "bct_complex"
lef = "$partition_lef"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }
gds = "$partition_gds"

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_out_o*"]
stage = "layout"
reason = "the top's scan flops are stitched after placement behind the partitions' chains; the RTL ties scan_out_o low"

# Power and area of this release, on the workload's power check
# Die of this release, the partition outline re-fitted to 58% starting
# utilization
[[goal]]
figure = "die_area_um2"
max = 91260.0  # release 1.1: 97,403.7 um2 (293.058 x 332.370 um)

[[goal]]
figure = "power_mw"
max = 130.0  # release 1.0: 148.7 mW

[[goal]]
figure = "cell_area_um2"
max = 8792.7  # release 1.0: 8792.7 um2

[files]
synth = "build/bct_cluster/1_synth.v"
def = "build/bct_cluster/6_final.def"
gds = "build/bct_cluster/6_final.gds"

# Bump array of the power grid: 8 x 9 bumps at 35 um, VDD and VSS in a
# checkerboard, each a 16 um pad on the M9 straps of its net beneath it
# (make cluster-bumps)
[power]
sources.VDD = [
    ["M9", 15.390, 19.705], ["M9", 18.630, 19.705], ["M9", 21.870, 19.705], ["M9", 25.110, 19.705], ["M9", 28.350, 19.705],
    ["M9", 83.430, 19.705], ["M9", 86.670, 19.705], ["M9", 89.910, 19.705], ["M9", 93.150, 19.705], ["M9", 96.390, 19.705],
    ["M9", 154.710, 19.705], ["M9", 157.950, 19.705], ["M9", 161.190, 19.705], ["M9", 164.430, 19.705], ["M9", 167.670, 19.705],
    ["M9", 222.750, 19.705], ["M9", 225.990, 19.705], ["M9", 229.230, 19.705], ["M9", 232.470, 19.705], ["M9", 235.710, 19.705],
    ["M9", 47.790, 54.705], ["M9", 51.030, 54.705], ["M9", 54.270, 54.705], ["M9", 57.510, 54.705], ["M9", 60.750, 54.705],
    ["M9", 119.070, 54.705], ["M9", 122.310, 54.705], ["M9", 125.550, 54.705], ["M9", 128.790, 54.705], ["M9", 132.030, 54.705],
    ["M9", 190.350, 54.705], ["M9", 193.590, 54.705], ["M9", 196.830, 54.705], ["M9", 200.070, 54.705], ["M9", 203.310, 54.705],
    ["M9", 258.390, 54.705], ["M9", 261.630, 54.705], ["M9", 264.870, 54.705], ["M9", 268.110, 54.705], ["M9", 271.350, 54.705],
    ["M9", 15.390, 89.705], ["M9", 18.630, 89.705], ["M9", 21.870, 89.705], ["M9", 25.110, 89.705], ["M9", 28.350, 89.705],
    ["M9", 83.430, 89.705], ["M9", 86.670, 89.705], ["M9", 89.910, 89.705], ["M9", 93.150, 89.705], ["M9", 96.390, 89.705],
    ["M9", 154.710, 89.705], ["M9", 157.950, 89.705], ["M9", 161.190, 89.705], ["M9", 164.430, 89.705], ["M9", 167.670, 89.705],
    ["M9", 222.750, 89.705], ["M9", 225.990, 89.705], ["M9", 229.230, 89.705], ["M9", 232.470, 89.705], ["M9", 235.710, 89.705],
    ["M9", 47.790, 124.705], ["M9", 51.030, 124.705], ["M9", 54.270, 124.705], ["M9", 57.510, 124.705], ["M9", 60.750, 124.705],
    ["M9", 119.070, 124.705], ["M9", 122.310, 124.705], ["M9", 125.550, 124.705], ["M9", 128.790, 124.705], ["M9", 132.030, 124.705],
    ["M9", 190.350, 124.705], ["M9", 193.590, 124.705], ["M9", 196.830, 124.705], ["M9", 200.070, 124.705], ["M9", 203.310, 124.705],
    ["M9", 258.390, 124.705], ["M9", 261.630, 124.705], ["M9", 264.870, 124.705], ["M9", 268.110, 124.705], ["M9", 271.350, 124.705],
    ["M9", 15.390, 159.705], ["M9", 18.630, 159.705], ["M9", 21.870, 159.705], ["M9", 25.110, 159.705], ["M9", 28.350, 159.705],
    ["M9", 83.430, 159.705], ["M9", 86.670, 159.705], ["M9", 89.910, 159.705], ["M9", 93.150, 159.705], ["M9", 96.390, 159.705],
    ["M9", 154.710, 159.705], ["M9", 157.950, 159.705], ["M9", 161.190, 159.705], ["M9", 164.430, 159.705], ["M9", 167.670, 159.705],
    ["M9", 222.750, 159.705], ["M9", 225.990, 159.705], ["M9", 229.230, 159.705], ["M9", 232.470, 159.705], ["M9", 235.710, 159.705],
    ["M9", 47.790, 194.705], ["M9", 51.030, 194.705], ["M9", 54.270, 194.705], ["M9", 57.510, 194.705], ["M9", 60.750, 194.705],
    ["M9", 119.070, 194.705], ["M9", 122.310, 194.705], ["M9", 125.550, 194.705], ["M9", 128.790, 194.705], ["M9", 132.030, 194.705],
    ["M9", 190.350, 194.705], ["M9", 193.590, 194.705], ["M9", 196.830, 194.705], ["M9", 200.070, 194.705], ["M9", 203.310, 194.705],
    ["M9", 258.390, 194.705], ["M9", 261.630, 194.705], ["M9", 264.870, 194.705], ["M9", 268.110, 194.705], ["M9", 271.350, 194.705],
    ["M9", 15.390, 229.705], ["M9", 18.630, 229.705], ["M9", 21.870, 229.705], ["M9", 25.110, 229.705], ["M9", 28.350, 229.705],
    ["M9", 83.430, 229.705], ["M9", 86.670, 229.705], ["M9", 89.910, 229.705], ["M9", 93.150, 229.705], ["M9", 96.390, 229.705],
    ["M9", 154.710, 229.705], ["M9", 157.950, 229.705], ["M9", 161.190, 229.705], ["M9", 164.430, 229.705], ["M9", 167.670, 229.705],
    ["M9", 222.750, 229.705], ["M9", 225.990, 229.705], ["M9", 229.230, 229.705], ["M9", 232.470, 229.705], ["M9", 235.710, 229.705],
    ["M9", 47.790, 264.705], ["M9", 51.030, 264.705], ["M9", 54.270, 264.705], ["M9", 57.510, 264.705], ["M9", 60.750, 264.705],
    ["M9", 119.070, 264.705], ["M9", 122.310, 264.705], ["M9", 125.550, 264.705], ["M9", 128.790, 264.705], ["M9", 132.030, 264.705],
    ["M9", 190.350, 264.705], ["M9", 193.590, 264.705], ["M9", 196.830, 264.705], ["M9", 200.070, 264.705], ["M9", 203.310, 264.705],
    ["M9", 258.390, 264.705], ["M9", 261.630, 264.705], ["M9", 264.870, 264.705], ["M9", 268.110, 264.705], ["M9", 271.350, 264.705],
    ["M9", 15.390, 299.705], ["M9", 18.630, 299.705], ["M9", 21.870, 299.705], ["M9", 25.110, 299.705], ["M9", 28.350, 299.705],
    ["M9", 83.430, 299.705], ["M9", 86.670, 299.705], ["M9", 89.910, 299.705], ["M9", 93.150, 299.705], ["M9", 96.390, 299.705],
    ["M9", 154.710, 299.705], ["M9", 157.950, 299.705], ["M9", 161.190, 299.705], ["M9", 164.430, 299.705], ["M9", 167.670, 299.705],
    ["M9", 222.750, 299.705], ["M9", 225.990, 299.705], ["M9", 229.230, 299.705], ["M9", 232.470, 299.705], ["M9", 235.710, 299.705],
]
sources.VSS = [
    ["M9", 49.410, 19.705], ["M9", 52.650, 19.705], ["M9", 55.890, 19.705], ["M9", 59.130, 19.705], ["M9", 62.370, 19.705],
    ["M9", 117.450, 19.705], ["M9", 120.690, 19.705], ["M9", 123.930, 19.705], ["M9", 127.170, 19.705], ["M9", 130.410, 19.705],
    ["M9", 188.730, 19.705], ["M9", 191.970, 19.705], ["M9", 195.210, 19.705], ["M9", 198.450, 19.705], ["M9", 201.690, 19.705],
    ["M9", 260.010, 19.705], ["M9", 263.250, 19.705], ["M9", 266.490, 19.705], ["M9", 269.730, 19.705], ["M9", 272.970, 19.705],
    ["M9", 13.770, 54.705], ["M9", 17.010, 54.705], ["M9", 20.250, 54.705], ["M9", 23.490, 54.705], ["M9", 26.730, 54.705],
    ["M9", 85.050, 54.705], ["M9", 88.290, 54.705], ["M9", 91.530, 54.705], ["M9", 94.770, 54.705], ["M9", 98.010, 54.705],
    ["M9", 153.090, 54.705], ["M9", 156.330, 54.705], ["M9", 159.570, 54.705], ["M9", 162.810, 54.705], ["M9", 166.050, 54.705],
    ["M9", 224.370, 54.705], ["M9", 227.610, 54.705], ["M9", 230.850, 54.705], ["M9", 234.090, 54.705], ["M9", 237.330, 54.705],
    ["M9", 49.410, 89.705], ["M9", 52.650, 89.705], ["M9", 55.890, 89.705], ["M9", 59.130, 89.705], ["M9", 62.370, 89.705],
    ["M9", 117.450, 89.705], ["M9", 120.690, 89.705], ["M9", 123.930, 89.705], ["M9", 127.170, 89.705], ["M9", 130.410, 89.705],
    ["M9", 188.730, 89.705], ["M9", 191.970, 89.705], ["M9", 195.210, 89.705], ["M9", 198.450, 89.705], ["M9", 201.690, 89.705],
    ["M9", 260.010, 89.705], ["M9", 263.250, 89.705], ["M9", 266.490, 89.705], ["M9", 269.730, 89.705], ["M9", 272.970, 89.705],
    ["M9", 13.770, 124.705], ["M9", 17.010, 124.705], ["M9", 20.250, 124.705], ["M9", 23.490, 124.705], ["M9", 26.730, 124.705],
    ["M9", 85.050, 124.705], ["M9", 88.290, 124.705], ["M9", 91.530, 124.705], ["M9", 94.770, 124.705], ["M9", 98.010, 124.705],
    ["M9", 153.090, 124.705], ["M9", 156.330, 124.705], ["M9", 159.570, 124.705], ["M9", 162.810, 124.705], ["M9", 166.050, 124.705],
    ["M9", 224.370, 124.705], ["M9", 227.610, 124.705], ["M9", 230.850, 124.705], ["M9", 234.090, 124.705], ["M9", 237.330, 124.705],
    ["M9", 49.410, 159.705], ["M9", 52.650, 159.705], ["M9", 55.890, 159.705], ["M9", 59.130, 159.705], ["M9", 62.370, 159.705],
    ["M9", 117.450, 159.705], ["M9", 120.690, 159.705], ["M9", 123.930, 159.705], ["M9", 127.170, 159.705], ["M9", 130.410, 159.705],
    ["M9", 188.730, 159.705], ["M9", 191.970, 159.705], ["M9", 195.210, 159.705], ["M9", 198.450, 159.705], ["M9", 201.690, 159.705],
    ["M9", 260.010, 159.705], ["M9", 263.250, 159.705], ["M9", 266.490, 159.705], ["M9", 269.730, 159.705], ["M9", 272.970, 159.705],
    ["M9", 13.770, 194.705], ["M9", 17.010, 194.705], ["M9", 20.250, 194.705], ["M9", 23.490, 194.705], ["M9", 26.730, 194.705],
    ["M9", 85.050, 194.705], ["M9", 88.290, 194.705], ["M9", 91.530, 194.705], ["M9", 94.770, 194.705], ["M9", 98.010, 194.705],
    ["M9", 153.090, 194.705], ["M9", 156.330, 194.705], ["M9", 159.570, 194.705], ["M9", 162.810, 194.705], ["M9", 166.050, 194.705],
    ["M9", 224.370, 194.705], ["M9", 227.610, 194.705], ["M9", 230.850, 194.705], ["M9", 234.090, 194.705], ["M9", 237.330, 194.705],
    ["M9", 49.410, 229.705], ["M9", 52.650, 229.705], ["M9", 55.890, 229.705], ["M9", 59.130, 229.705], ["M9", 62.370, 229.705],
    ["M9", 117.450, 229.705], ["M9", 120.690, 229.705], ["M9", 123.930, 229.705], ["M9", 127.170, 229.705], ["M9", 130.410, 229.705],
    ["M9", 188.730, 229.705], ["M9", 191.970, 229.705], ["M9", 195.210, 229.705], ["M9", 198.450, 229.705], ["M9", 201.690, 229.705],
    ["M9", 260.010, 229.705], ["M9", 263.250, 229.705], ["M9", 266.490, 229.705], ["M9", 269.730, 229.705], ["M9", 272.970, 229.705],
    ["M9", 13.770, 264.705], ["M9", 17.010, 264.705], ["M9", 20.250, 264.705], ["M9", 23.490, 264.705], ["M9", 26.730, 264.705],
    ["M9", 85.050, 264.705], ["M9", 88.290, 264.705], ["M9", 91.530, 264.705], ["M9", 94.770, 264.705], ["M9", 98.010, 264.705],
    ["M9", 153.090, 264.705], ["M9", 156.330, 264.705], ["M9", 159.570, 264.705], ["M9", 162.810, 264.705], ["M9", 166.050, 264.705],
    ["M9", 224.370, 264.705], ["M9", 227.610, 264.705], ["M9", 230.850, 264.705], ["M9", 234.090, 264.705], ["M9", 237.330, 264.705],
    ["M9", 49.410, 299.705], ["M9", 52.650, 299.705], ["M9", 55.890, 299.705], ["M9", 59.130, 299.705], ["M9", 62.370, 299.705],
    ["M9", 117.450, 299.705], ["M9", 120.690, 299.705], ["M9", 123.930, 299.705], ["M9", 127.170, 299.705], ["M9", 130.410, 299.705],
    ["M9", 188.730, 299.705], ["M9", 191.970, 299.705], ["M9", 195.210, 299.705], ["M9", 198.450, 299.705], ["M9", 201.690, 299.705],
    ["M9", 260.010, 299.705], ["M9", 263.250, 299.705], ["M9", 266.490, 299.705], ["M9", 269.730, 299.705], ["M9", 272.970, 299.705],
]
