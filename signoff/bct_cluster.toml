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
    ["M9", 18.630, 26.185], ["M9", 21.870, 26.185], ["M9", 25.110, 26.185], ["M9", 28.350, 26.185], ["M9", 31.590, 26.185],
    ["M9", 86.670, 26.185], ["M9", 89.910, 26.185], ["M9", 93.150, 26.185], ["M9", 96.390, 26.185], ["M9", 99.630, 26.185],
    ["M9", 157.950, 26.185], ["M9", 161.190, 26.185], ["M9", 164.430, 26.185], ["M9", 167.670, 26.185], ["M9", 170.910, 26.185],
    ["M9", 229.230, 26.185], ["M9", 232.470, 26.185], ["M9", 235.710, 26.185], ["M9", 238.950, 26.185],
    ["M9", 51.030, 61.185], ["M9", 54.270, 61.185], ["M9", 57.510, 61.185], ["M9", 60.750, 61.185], ["M9", 63.990, 61.185],
    ["M9", 122.310, 61.185], ["M9", 125.550, 61.185], ["M9", 128.790, 61.185], ["M9", 132.030, 61.185], ["M9", 135.270, 61.185],
    ["M9", 193.590, 61.185], ["M9", 196.830, 61.185], ["M9", 200.070, 61.185], ["M9", 203.310, 61.185], ["M9", 206.550, 61.185],
    ["M9", 261.630, 61.185], ["M9", 264.870, 61.185], ["M9", 268.110, 61.185], ["M9", 271.350, 61.185], ["M9", 274.590, 61.185],
    ["M9", 18.630, 96.185], ["M9", 21.870, 96.185], ["M9", 25.110, 96.185], ["M9", 28.350, 96.185], ["M9", 31.590, 96.185],
    ["M9", 86.670, 96.185], ["M9", 89.910, 96.185], ["M9", 93.150, 96.185], ["M9", 96.390, 96.185], ["M9", 99.630, 96.185],
    ["M9", 157.950, 96.185], ["M9", 161.190, 96.185], ["M9", 164.430, 96.185], ["M9", 167.670, 96.185], ["M9", 170.910, 96.185],
    ["M9", 229.230, 96.185], ["M9", 232.470, 96.185], ["M9", 235.710, 96.185], ["M9", 238.950, 96.185],
    ["M9", 51.030, 131.185], ["M9", 54.270, 131.185], ["M9", 57.510, 131.185], ["M9", 60.750, 131.185], ["M9", 63.990, 131.185],
    ["M9", 122.310, 131.185], ["M9", 125.550, 131.185], ["M9", 128.790, 131.185], ["M9", 132.030, 131.185], ["M9", 135.270, 131.185],
    ["M9", 193.590, 131.185], ["M9", 196.830, 131.185], ["M9", 200.070, 131.185], ["M9", 203.310, 131.185], ["M9", 206.550, 131.185],
    ["M9", 261.630, 131.185], ["M9", 264.870, 131.185], ["M9", 268.110, 131.185], ["M9", 271.350, 131.185], ["M9", 274.590, 131.185],
    ["M9", 18.630, 166.185], ["M9", 21.870, 166.185], ["M9", 25.110, 166.185], ["M9", 28.350, 166.185], ["M9", 31.590, 166.185],
    ["M9", 86.670, 166.185], ["M9", 89.910, 166.185], ["M9", 93.150, 166.185], ["M9", 96.390, 166.185], ["M9", 99.630, 166.185],
    ["M9", 157.950, 166.185], ["M9", 161.190, 166.185], ["M9", 164.430, 166.185], ["M9", 167.670, 166.185], ["M9", 170.910, 166.185],
    ["M9", 229.230, 166.185], ["M9", 232.470, 166.185], ["M9", 235.710, 166.185], ["M9", 238.950, 166.185],
    ["M9", 51.030, 201.185], ["M9", 54.270, 201.185], ["M9", 57.510, 201.185], ["M9", 60.750, 201.185], ["M9", 63.990, 201.185],
    ["M9", 122.310, 201.185], ["M9", 125.550, 201.185], ["M9", 128.790, 201.185], ["M9", 132.030, 201.185], ["M9", 135.270, 201.185],
    ["M9", 193.590, 201.185], ["M9", 196.830, 201.185], ["M9", 200.070, 201.185], ["M9", 203.310, 201.185], ["M9", 206.550, 201.185],
    ["M9", 261.630, 201.185], ["M9", 264.870, 201.185], ["M9", 268.110, 201.185], ["M9", 271.350, 201.185], ["M9", 274.590, 201.185],
    ["M9", 18.630, 236.185], ["M9", 21.870, 236.185], ["M9", 25.110, 236.185], ["M9", 28.350, 236.185], ["M9", 31.590, 236.185],
    ["M9", 86.670, 236.185], ["M9", 89.910, 236.185], ["M9", 93.150, 236.185], ["M9", 96.390, 236.185], ["M9", 99.630, 236.185],
    ["M9", 157.950, 236.185], ["M9", 161.190, 236.185], ["M9", 164.430, 236.185], ["M9", 167.670, 236.185], ["M9", 170.910, 236.185],
    ["M9", 229.230, 236.185], ["M9", 232.470, 236.185], ["M9", 235.710, 236.185], ["M9", 238.950, 236.185],
    ["M9", 51.030, 271.185], ["M9", 54.270, 271.185], ["M9", 57.510, 271.185], ["M9", 60.750, 271.185], ["M9", 63.990, 271.185],
    ["M9", 122.310, 271.185], ["M9", 125.550, 271.185], ["M9", 128.790, 271.185], ["M9", 132.030, 271.185], ["M9", 135.270, 271.185],
    ["M9", 193.590, 271.185], ["M9", 196.830, 271.185], ["M9", 200.070, 271.185], ["M9", 203.310, 271.185], ["M9", 206.550, 271.185],
    ["M9", 261.630, 271.185], ["M9", 264.870, 271.185], ["M9", 268.110, 271.185], ["M9", 271.350, 271.185], ["M9", 274.590, 271.185],
    ["M9", 18.630, 306.185], ["M9", 21.870, 306.185], ["M9", 25.110, 306.185], ["M9", 28.350, 306.185], ["M9", 31.590, 306.185],
    ["M9", 86.670, 306.185], ["M9", 89.910, 306.185], ["M9", 93.150, 306.185], ["M9", 96.390, 306.185], ["M9", 99.630, 306.185],
    ["M9", 157.950, 306.185], ["M9", 161.190, 306.185], ["M9", 164.430, 306.185], ["M9", 167.670, 306.185], ["M9", 170.910, 306.185],
    ["M9", 229.230, 306.185], ["M9", 232.470, 306.185], ["M9", 235.710, 306.185], ["M9", 238.950, 306.185],
]
sources.VSS = [
    ["M9", 52.650, 26.185], ["M9", 55.890, 26.185], ["M9", 59.130, 26.185], ["M9", 62.370, 26.185], ["M9", 65.610, 26.185],
    ["M9", 123.930, 26.185], ["M9", 127.170, 26.185], ["M9", 130.410, 26.185], ["M9", 133.650, 26.185], ["M9", 136.890, 26.185],
    ["M9", 191.970, 26.185], ["M9", 195.210, 26.185], ["M9", 198.450, 26.185], ["M9", 201.690, 26.185], ["M9", 204.930, 26.185],
    ["M9", 263.250, 26.185], ["M9", 266.490, 26.185], ["M9", 269.730, 26.185], ["M9", 272.970, 26.185], ["M9", 276.210, 26.185],
    ["M9", 17.010, 61.185], ["M9", 20.250, 61.185], ["M9", 23.490, 61.185], ["M9", 26.730, 61.185], ["M9", 29.970, 61.185],
    ["M9", 88.290, 61.185], ["M9", 91.530, 61.185], ["M9", 94.770, 61.185], ["M9", 98.010, 61.185], ["M9", 101.250, 61.185],
    ["M9", 156.330, 61.185], ["M9", 159.570, 61.185], ["M9", 162.810, 61.185], ["M9", 166.050, 61.185], ["M9", 169.290, 61.185],
    ["M9", 227.610, 61.185], ["M9", 230.850, 61.185], ["M9", 234.090, 61.185], ["M9", 237.330, 61.185], ["M9", 240.570, 61.185],
    ["M9", 52.650, 96.185], ["M9", 55.890, 96.185], ["M9", 59.130, 96.185], ["M9", 62.370, 96.185], ["M9", 65.610, 96.185],
    ["M9", 123.930, 96.185], ["M9", 127.170, 96.185], ["M9", 130.410, 96.185], ["M9", 133.650, 96.185], ["M9", 136.890, 96.185],
    ["M9", 191.970, 96.185], ["M9", 195.210, 96.185], ["M9", 198.450, 96.185], ["M9", 201.690, 96.185], ["M9", 204.930, 96.185],
    ["M9", 263.250, 96.185], ["M9", 266.490, 96.185], ["M9", 269.730, 96.185], ["M9", 272.970, 96.185], ["M9", 276.210, 96.185],
    ["M9", 17.010, 131.185], ["M9", 20.250, 131.185], ["M9", 23.490, 131.185], ["M9", 26.730, 131.185], ["M9", 29.970, 131.185],
    ["M9", 88.290, 131.185], ["M9", 91.530, 131.185], ["M9", 94.770, 131.185], ["M9", 98.010, 131.185], ["M9", 101.250, 131.185],
    ["M9", 156.330, 131.185], ["M9", 159.570, 131.185], ["M9", 162.810, 131.185], ["M9", 166.050, 131.185], ["M9", 169.290, 131.185],
    ["M9", 227.610, 131.185], ["M9", 230.850, 131.185], ["M9", 234.090, 131.185], ["M9", 237.330, 131.185], ["M9", 240.570, 131.185],
    ["M9", 52.650, 166.185], ["M9", 55.890, 166.185], ["M9", 59.130, 166.185], ["M9", 62.370, 166.185], ["M9", 65.610, 166.185],
    ["M9", 123.930, 166.185], ["M9", 127.170, 166.185], ["M9", 130.410, 166.185], ["M9", 133.650, 166.185], ["M9", 136.890, 166.185],
    ["M9", 191.970, 166.185], ["M9", 195.210, 166.185], ["M9", 198.450, 166.185], ["M9", 201.690, 166.185], ["M9", 204.930, 166.185],
    ["M9", 263.250, 166.185], ["M9", 266.490, 166.185], ["M9", 269.730, 166.185], ["M9", 272.970, 166.185], ["M9", 276.210, 166.185],
    ["M9", 17.010, 201.185], ["M9", 20.250, 201.185], ["M9", 23.490, 201.185], ["M9", 26.730, 201.185], ["M9", 29.970, 201.185],
    ["M9", 88.290, 201.185], ["M9", 91.530, 201.185], ["M9", 94.770, 201.185], ["M9", 98.010, 201.185], ["M9", 101.250, 201.185],
    ["M9", 156.330, 201.185], ["M9", 159.570, 201.185], ["M9", 162.810, 201.185], ["M9", 166.050, 201.185], ["M9", 169.290, 201.185],
    ["M9", 227.610, 201.185], ["M9", 230.850, 201.185], ["M9", 234.090, 201.185], ["M9", 237.330, 201.185], ["M9", 240.570, 201.185],
    ["M9", 52.650, 236.185], ["M9", 55.890, 236.185], ["M9", 59.130, 236.185], ["M9", 62.370, 236.185], ["M9", 65.610, 236.185],
    ["M9", 123.930, 236.185], ["M9", 127.170, 236.185], ["M9", 130.410, 236.185], ["M9", 133.650, 236.185], ["M9", 136.890, 236.185],
    ["M9", 191.970, 236.185], ["M9", 195.210, 236.185], ["M9", 198.450, 236.185], ["M9", 201.690, 236.185], ["M9", 204.930, 236.185],
    ["M9", 263.250, 236.185], ["M9", 266.490, 236.185], ["M9", 269.730, 236.185], ["M9", 272.970, 236.185], ["M9", 276.210, 236.185],
    ["M9", 17.010, 271.185], ["M9", 20.250, 271.185], ["M9", 23.490, 271.185], ["M9", 26.730, 271.185], ["M9", 29.970, 271.185],
    ["M9", 88.290, 271.185], ["M9", 91.530, 271.185], ["M9", 94.770, 271.185], ["M9", 98.010, 271.185], ["M9", 101.250, 271.185],
    ["M9", 156.330, 271.185], ["M9", 159.570, 271.185], ["M9", 162.810, 271.185], ["M9", 166.050, 271.185], ["M9", 169.290, 271.185],
    ["M9", 227.610, 271.185], ["M9", 230.850, 271.185], ["M9", 234.090, 271.185], ["M9", 237.330, 271.185], ["M9", 240.570, 271.185],
    ["M9", 52.650, 306.185], ["M9", 55.890, 306.185], ["M9", 59.130, 306.185], ["M9", 62.370, 306.185], ["M9", 65.610, 306.185],
    ["M9", 123.930, 306.185], ["M9", 127.170, 306.185], ["M9", 130.410, 306.185], ["M9", 133.650, 306.185], ["M9", 136.890, 306.185],
    ["M9", 191.970, 306.185], ["M9", 195.210, 306.185], ["M9", 198.450, 306.185], ["M9", 201.690, 306.185], ["M9", 204.930, 306.185],
    ["M9", 263.250, 306.185], ["M9", 266.490, 306.185], ["M9", 269.730, 306.185], ["M9", 272.970, 306.185], ["M9", 276.210, 306.185],
]
