include = "signoff/bct_cluster.limits.toml"
name = "bct_cluster_eco"
design = "designs/bct_cluster_eco.json"

# Flat extraction and timing of 60,000 cells and 32 macros take their time.
# make signoff runs this beside the base top's sign-off, and there the RTL
# check once ran out of time, fell back to another reading of the design and
# left the SRAMs' clock gates unpaired, where it passed alone on the same
# layout: the ECO's run gets twice the base top's time.
patience = 6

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

# ECO size: the patch's cone has 11 gates and reads 19 base nets. Each base
# net whose new loads lie more than 20 um from its driver gets a buffer of its
# own beside the driver, at most 19. The five new nets longer than 60 um (67
# to 146 um at their aims) take a repair buffer for each 60 um beyond the
# first, the spacing at which the repair buffered the first trial's long
# nets, 6 in all: 11 + 19 + 6 = 36 cells
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

[files]
synth = "build/bct_cluster_eco/1_synth.v"
def = "build/bct_cluster_eco/6_final.def"
gds = "build/bct_cluster_eco/6_final.gds"

# The routed top of release 1.3 is the start. Its ports, pins, pin order,
# outline, placement and clock tree stay. The ECO takes out only the gates
# that its new cones leave without a load: the four NOR2 gates that gave the
# drain's skid entries a 0 in word 0 bit 16 (_46093_, _46221_, _46349_,
# _46477_), the AO332 gate of the STATUS read's bit 16 (_53428_), and the
# repair buffer that drove that gate's input (rebuffer5705). It resizes no
# cell; the fillers taken out under the new cells are not counted.
[frozen]
start = "build/bct_cluster/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_46093_", "_46221_", "_46349_", "_46477_", "_53428_", "rebuffer5705"]
reason = "gates that the status topology ECO leaves without a load and removes"

# Bump array of the power grid: 10 x 11 bumps at 28 um, VDD and VSS in a
# checkerboard, each a 16 um pad on the M9 straps of its net beneath it
# (make cluster-bumps)
[power]
sources.VDD = [
    ["M9", 8.910, 19.705], ["M9", 12.150, 19.705], ["M9", 15.390, 19.705], ["M9", 18.630, 19.705], ["M9", 21.870, 19.705],
    ["M9", 67.230, 19.705], ["M9", 70.470, 19.705], ["M9", 73.710, 19.705], ["M9", 76.950, 19.705], ["M9", 80.190, 19.705],
    ["M9", 122.310, 19.705], ["M9", 125.550, 19.705], ["M9", 128.790, 19.705], ["M9", 132.030, 19.705], ["M9", 135.270, 19.705],
    ["M9", 177.390, 19.705], ["M9", 180.630, 19.705], ["M9", 183.870, 19.705], ["M9", 187.110, 19.705], ["M9", 190.350, 19.705],
    ["M9", 235.710, 19.705], ["M9", 238.950, 19.705], ["M9", 242.190, 19.705], ["M9", 245.430, 19.705], ["M9", 248.670, 19.705],
    ["M9", 38.070, 47.705], ["M9", 41.310, 47.705], ["M9", 44.550, 47.705], ["M9", 47.790, 47.705], ["M9", 51.030, 47.705],
    ["M9", 93.150, 47.705], ["M9", 96.390, 47.705], ["M9", 99.630, 47.705], ["M9", 102.870, 47.705], ["M9", 106.110, 47.705],
    ["M9", 151.470, 47.705], ["M9", 154.710, 47.705], ["M9", 157.950, 47.705], ["M9", 161.190, 47.705], ["M9", 164.430, 47.705],
    ["M9", 206.550, 47.705], ["M9", 209.790, 47.705], ["M9", 213.030, 47.705], ["M9", 216.270, 47.705], ["M9", 219.510, 47.705],
    ["M9", 261.630, 47.705], ["M9", 264.870, 47.705], ["M9", 268.110, 47.705], ["M9", 271.350, 47.705], ["M9", 274.590, 47.705],
    ["M9", 8.910, 75.705], ["M9", 12.150, 75.705], ["M9", 15.390, 75.705], ["M9", 18.630, 75.705], ["M9", 21.870, 75.705],
    ["M9", 67.230, 75.705], ["M9", 70.470, 75.705], ["M9", 73.710, 75.705], ["M9", 76.950, 75.705], ["M9", 80.190, 75.705],
    ["M9", 122.310, 75.705], ["M9", 125.550, 75.705], ["M9", 128.790, 75.705], ["M9", 132.030, 75.705], ["M9", 135.270, 75.705],
    ["M9", 177.390, 75.705], ["M9", 180.630, 75.705], ["M9", 183.870, 75.705], ["M9", 187.110, 75.705], ["M9", 190.350, 75.705],
    ["M9", 235.710, 75.705], ["M9", 238.950, 75.705], ["M9", 242.190, 75.705], ["M9", 245.430, 75.705], ["M9", 248.670, 75.705],
    ["M9", 38.070, 103.705], ["M9", 41.310, 103.705], ["M9", 44.550, 103.705], ["M9", 47.790, 103.705], ["M9", 51.030, 103.705],
    ["M9", 93.150, 103.705], ["M9", 96.390, 103.705], ["M9", 99.630, 103.705], ["M9", 102.870, 103.705], ["M9", 106.110, 103.705],
    ["M9", 151.470, 103.705], ["M9", 154.710, 103.705], ["M9", 157.950, 103.705], ["M9", 161.190, 103.705], ["M9", 164.430, 103.705],
    ["M9", 206.550, 103.705], ["M9", 209.790, 103.705], ["M9", 213.030, 103.705], ["M9", 216.270, 103.705], ["M9", 219.510, 103.705],
    ["M9", 261.630, 103.705], ["M9", 264.870, 103.705], ["M9", 268.110, 103.705], ["M9", 271.350, 103.705], ["M9", 274.590, 103.705],
    ["M9", 8.910, 131.705], ["M9", 12.150, 131.705], ["M9", 15.390, 131.705], ["M9", 18.630, 131.705], ["M9", 21.870, 131.705],
    ["M9", 67.230, 131.705], ["M9", 70.470, 131.705], ["M9", 73.710, 131.705], ["M9", 76.950, 131.705], ["M9", 80.190, 131.705],
    ["M9", 122.310, 131.705], ["M9", 125.550, 131.705], ["M9", 128.790, 131.705], ["M9", 132.030, 131.705], ["M9", 135.270, 131.705],
    ["M9", 177.390, 131.705], ["M9", 180.630, 131.705], ["M9", 183.870, 131.705], ["M9", 187.110, 131.705], ["M9", 190.350, 131.705],
    ["M9", 235.710, 131.705], ["M9", 238.950, 131.705], ["M9", 242.190, 131.705], ["M9", 245.430, 131.705], ["M9", 248.670, 131.705],
    ["M9", 38.070, 159.705], ["M9", 41.310, 159.705], ["M9", 44.550, 159.705], ["M9", 47.790, 159.705], ["M9", 51.030, 159.705],
    ["M9", 93.150, 159.705], ["M9", 96.390, 159.705], ["M9", 99.630, 159.705], ["M9", 102.870, 159.705], ["M9", 106.110, 159.705],
    ["M9", 151.470, 159.705], ["M9", 154.710, 159.705], ["M9", 157.950, 159.705], ["M9", 161.190, 159.705], ["M9", 164.430, 159.705],
    ["M9", 206.550, 159.705], ["M9", 209.790, 159.705], ["M9", 213.030, 159.705], ["M9", 216.270, 159.705], ["M9", 219.510, 159.705],
    ["M9", 261.630, 159.705], ["M9", 264.870, 159.705], ["M9", 268.110, 159.705], ["M9", 271.350, 159.705], ["M9", 274.590, 159.705],
    ["M9", 8.910, 187.705], ["M9", 12.150, 187.705], ["M9", 15.390, 187.705], ["M9", 18.630, 187.705], ["M9", 21.870, 187.705],
    ["M9", 67.230, 187.705], ["M9", 70.470, 187.705], ["M9", 73.710, 187.705], ["M9", 76.950, 187.705], ["M9", 80.190, 187.705],
    ["M9", 122.310, 187.705], ["M9", 125.550, 187.705], ["M9", 128.790, 187.705], ["M9", 132.030, 187.705], ["M9", 135.270, 187.705],
    ["M9", 177.390, 187.705], ["M9", 180.630, 187.705], ["M9", 183.870, 187.705], ["M9", 187.110, 187.705], ["M9", 190.350, 187.705],
    ["M9", 235.710, 187.705], ["M9", 238.950, 187.705], ["M9", 242.190, 187.705], ["M9", 245.430, 187.705], ["M9", 248.670, 187.705],
    ["M9", 38.070, 215.705], ["M9", 41.310, 215.705], ["M9", 44.550, 215.705], ["M9", 47.790, 215.705], ["M9", 51.030, 215.705],
    ["M9", 93.150, 215.705], ["M9", 96.390, 215.705], ["M9", 99.630, 215.705], ["M9", 102.870, 215.705], ["M9", 106.110, 215.705],
    ["M9", 151.470, 215.705], ["M9", 154.710, 215.705], ["M9", 157.950, 215.705], ["M9", 161.190, 215.705], ["M9", 164.430, 215.705],
    ["M9", 206.550, 215.705], ["M9", 209.790, 215.705], ["M9", 213.030, 215.705], ["M9", 216.270, 215.705], ["M9", 219.510, 215.705],
    ["M9", 261.630, 215.705], ["M9", 264.870, 215.705], ["M9", 268.110, 215.705], ["M9", 271.350, 215.705], ["M9", 274.590, 215.705],
    ["M9", 8.910, 243.705], ["M9", 12.150, 243.705], ["M9", 15.390, 243.705], ["M9", 18.630, 243.705], ["M9", 21.870, 243.705],
    ["M9", 67.230, 243.705], ["M9", 70.470, 243.705], ["M9", 73.710, 243.705], ["M9", 76.950, 243.705], ["M9", 80.190, 243.705],
    ["M9", 122.310, 243.705], ["M9", 125.550, 243.705], ["M9", 128.790, 243.705], ["M9", 132.030, 243.705], ["M9", 135.270, 243.705],
    ["M9", 177.390, 243.705], ["M9", 180.630, 243.705], ["M9", 183.870, 243.705], ["M9", 187.110, 243.705], ["M9", 190.350, 243.705],
    ["M9", 235.710, 243.705], ["M9", 238.950, 243.705], ["M9", 242.190, 243.705], ["M9", 245.430, 243.705], ["M9", 248.670, 243.705],
    ["M9", 38.070, 271.705], ["M9", 41.310, 271.705], ["M9", 44.550, 271.705], ["M9", 47.790, 271.705], ["M9", 51.030, 271.705],
    ["M9", 93.150, 271.705], ["M9", 96.390, 271.705], ["M9", 99.630, 271.705], ["M9", 102.870, 271.705], ["M9", 106.110, 271.705],
    ["M9", 151.470, 271.705], ["M9", 154.710, 271.705], ["M9", 157.950, 271.705], ["M9", 161.190, 271.705], ["M9", 164.430, 271.705],
    ["M9", 206.550, 271.705], ["M9", 209.790, 271.705], ["M9", 213.030, 271.705], ["M9", 216.270, 271.705], ["M9", 219.510, 271.705],
    ["M9", 261.630, 271.705], ["M9", 264.870, 271.705], ["M9", 268.110, 271.705], ["M9", 271.350, 271.705], ["M9", 274.590, 271.705],
    ["M9", 8.910, 299.705], ["M9", 12.150, 299.705], ["M9", 15.390, 299.705], ["M9", 18.630, 299.705], ["M9", 21.870, 299.705],
    ["M9", 67.230, 299.705], ["M9", 70.470, 299.705], ["M9", 73.710, 299.705], ["M9", 76.950, 299.705], ["M9", 80.190, 299.705],
    ["M9", 122.310, 299.705], ["M9", 125.550, 299.705], ["M9", 128.790, 299.705], ["M9", 132.030, 299.705], ["M9", 135.270, 299.705],
    ["M9", 177.390, 299.705], ["M9", 180.630, 299.705], ["M9", 183.870, 299.705], ["M9", 187.110, 299.705], ["M9", 190.350, 299.705],
    ["M9", 235.710, 299.705], ["M9", 238.950, 299.705], ["M9", 242.190, 299.705], ["M9", 245.430, 299.705], ["M9", 248.670, 299.705],
]
sources.VSS = [
    ["M9", 39.690, 19.705], ["M9", 42.930, 19.705], ["M9", 46.170, 19.705], ["M9", 49.410, 19.705], ["M9", 52.650, 19.705],
    ["M9", 94.770, 19.705], ["M9", 98.010, 19.705], ["M9", 101.250, 19.705], ["M9", 104.490, 19.705], ["M9", 107.730, 19.705],
    ["M9", 149.850, 19.705], ["M9", 153.090, 19.705], ["M9", 156.330, 19.705], ["M9", 159.570, 19.705], ["M9", 162.810, 19.705],
    ["M9", 204.930, 19.705], ["M9", 208.170, 19.705], ["M9", 211.410, 19.705], ["M9", 214.650, 19.705], ["M9", 217.890, 19.705],
    ["M9", 263.250, 19.705], ["M9", 266.490, 19.705], ["M9", 269.730, 19.705], ["M9", 272.970, 19.705], ["M9", 276.210, 19.705],
    ["M9", 10.530, 47.705], ["M9", 13.770, 47.705], ["M9", 17.010, 47.705], ["M9", 20.250, 47.705], ["M9", 23.490, 47.705],
    ["M9", 65.610, 47.705], ["M9", 68.850, 47.705], ["M9", 72.090, 47.705], ["M9", 75.330, 47.705], ["M9", 78.570, 47.705],
    ["M9", 123.930, 47.705], ["M9", 127.170, 47.705], ["M9", 130.410, 47.705], ["M9", 133.650, 47.705],
    ["M9", 179.010, 47.705], ["M9", 182.250, 47.705], ["M9", 185.490, 47.705], ["M9", 188.730, 47.705], ["M9", 191.970, 47.705],
    ["M9", 234.090, 47.705], ["M9", 237.330, 47.705], ["M9", 240.570, 47.705], ["M9", 243.810, 47.705], ["M9", 247.050, 47.705],
    ["M9", 39.690, 75.705], ["M9", 42.930, 75.705], ["M9", 46.170, 75.705], ["M9", 49.410, 75.705], ["M9", 52.650, 75.705],
    ["M9", 94.770, 75.705], ["M9", 98.010, 75.705], ["M9", 101.250, 75.705], ["M9", 104.490, 75.705], ["M9", 107.730, 75.705],
    ["M9", 149.850, 75.705], ["M9", 153.090, 75.705], ["M9", 156.330, 75.705], ["M9", 159.570, 75.705], ["M9", 162.810, 75.705],
    ["M9", 204.930, 75.705], ["M9", 208.170, 75.705], ["M9", 211.410, 75.705], ["M9", 214.650, 75.705], ["M9", 217.890, 75.705],
    ["M9", 263.250, 75.705], ["M9", 266.490, 75.705], ["M9", 269.730, 75.705], ["M9", 272.970, 75.705], ["M9", 276.210, 75.705],
    ["M9", 10.530, 103.705], ["M9", 13.770, 103.705], ["M9", 17.010, 103.705], ["M9", 20.250, 103.705], ["M9", 23.490, 103.705],
    ["M9", 65.610, 103.705], ["M9", 68.850, 103.705], ["M9", 72.090, 103.705], ["M9", 75.330, 103.705], ["M9", 78.570, 103.705],
    ["M9", 123.930, 103.705], ["M9", 127.170, 103.705], ["M9", 130.410, 103.705], ["M9", 133.650, 103.705],
    ["M9", 179.010, 103.705], ["M9", 182.250, 103.705], ["M9", 185.490, 103.705], ["M9", 188.730, 103.705], ["M9", 191.970, 103.705],
    ["M9", 234.090, 103.705], ["M9", 237.330, 103.705], ["M9", 240.570, 103.705], ["M9", 243.810, 103.705], ["M9", 247.050, 103.705],
    ["M9", 39.690, 131.705], ["M9", 42.930, 131.705], ["M9", 46.170, 131.705], ["M9", 49.410, 131.705], ["M9", 52.650, 131.705],
    ["M9", 94.770, 131.705], ["M9", 98.010, 131.705], ["M9", 101.250, 131.705], ["M9", 104.490, 131.705], ["M9", 107.730, 131.705],
    ["M9", 149.850, 131.705], ["M9", 153.090, 131.705], ["M9", 156.330, 131.705], ["M9", 159.570, 131.705], ["M9", 162.810, 131.705],
    ["M9", 204.930, 131.705], ["M9", 208.170, 131.705], ["M9", 211.410, 131.705], ["M9", 214.650, 131.705], ["M9", 217.890, 131.705],
    ["M9", 263.250, 131.705], ["M9", 266.490, 131.705], ["M9", 269.730, 131.705], ["M9", 272.970, 131.705], ["M9", 276.210, 131.705],
    ["M9", 10.530, 159.705], ["M9", 13.770, 159.705], ["M9", 17.010, 159.705], ["M9", 20.250, 159.705], ["M9", 23.490, 159.705],
    ["M9", 65.610, 159.705], ["M9", 68.850, 159.705], ["M9", 72.090, 159.705], ["M9", 75.330, 159.705], ["M9", 78.570, 159.705],
    ["M9", 123.930, 159.705], ["M9", 127.170, 159.705], ["M9", 130.410, 159.705], ["M9", 133.650, 159.705],
    ["M9", 179.010, 159.705], ["M9", 182.250, 159.705], ["M9", 185.490, 159.705], ["M9", 188.730, 159.705], ["M9", 191.970, 159.705],
    ["M9", 234.090, 159.705], ["M9", 237.330, 159.705], ["M9", 240.570, 159.705], ["M9", 243.810, 159.705], ["M9", 247.050, 159.705],
    ["M9", 39.690, 187.705], ["M9", 42.930, 187.705], ["M9", 46.170, 187.705], ["M9", 49.410, 187.705], ["M9", 52.650, 187.705],
    ["M9", 94.770, 187.705], ["M9", 98.010, 187.705], ["M9", 101.250, 187.705], ["M9", 104.490, 187.705], ["M9", 107.730, 187.705],
    ["M9", 149.850, 187.705], ["M9", 153.090, 187.705], ["M9", 156.330, 187.705], ["M9", 159.570, 187.705], ["M9", 162.810, 187.705],
    ["M9", 204.930, 187.705], ["M9", 208.170, 187.705], ["M9", 211.410, 187.705], ["M9", 214.650, 187.705], ["M9", 217.890, 187.705],
    ["M9", 263.250, 187.705], ["M9", 266.490, 187.705], ["M9", 269.730, 187.705], ["M9", 272.970, 187.705], ["M9", 276.210, 187.705],
    ["M9", 10.530, 215.705], ["M9", 13.770, 215.705], ["M9", 17.010, 215.705], ["M9", 20.250, 215.705], ["M9", 23.490, 215.705],
    ["M9", 65.610, 215.705], ["M9", 68.850, 215.705], ["M9", 72.090, 215.705], ["M9", 75.330, 215.705], ["M9", 78.570, 215.705],
    ["M9", 123.930, 215.705], ["M9", 127.170, 215.705], ["M9", 130.410, 215.705], ["M9", 133.650, 215.705],
    ["M9", 179.010, 215.705], ["M9", 182.250, 215.705], ["M9", 185.490, 215.705], ["M9", 188.730, 215.705], ["M9", 191.970, 215.705],
    ["M9", 234.090, 215.705], ["M9", 237.330, 215.705], ["M9", 240.570, 215.705], ["M9", 243.810, 215.705], ["M9", 247.050, 215.705],
    ["M9", 39.690, 243.705], ["M9", 42.930, 243.705], ["M9", 46.170, 243.705], ["M9", 49.410, 243.705], ["M9", 52.650, 243.705],
    ["M9", 94.770, 243.705], ["M9", 98.010, 243.705], ["M9", 101.250, 243.705], ["M9", 104.490, 243.705], ["M9", 107.730, 243.705],
    ["M9", 149.850, 243.705], ["M9", 153.090, 243.705], ["M9", 156.330, 243.705], ["M9", 159.570, 243.705], ["M9", 162.810, 243.705],
    ["M9", 204.930, 243.705], ["M9", 208.170, 243.705], ["M9", 211.410, 243.705], ["M9", 214.650, 243.705], ["M9", 217.890, 243.705],
    ["M9", 263.250, 243.705], ["M9", 266.490, 243.705], ["M9", 269.730, 243.705], ["M9", 272.970, 243.705], ["M9", 276.210, 243.705],
    ["M9", 10.530, 271.705], ["M9", 13.770, 271.705], ["M9", 17.010, 271.705], ["M9", 20.250, 271.705], ["M9", 23.490, 271.705],
    ["M9", 65.610, 271.705], ["M9", 68.850, 271.705], ["M9", 72.090, 271.705], ["M9", 75.330, 271.705], ["M9", 78.570, 271.705],
    ["M9", 123.930, 271.705], ["M9", 127.170, 271.705], ["M9", 130.410, 271.705], ["M9", 133.650, 271.705],
    ["M9", 179.010, 271.705], ["M9", 182.250, 271.705], ["M9", 185.490, 271.705], ["M9", 188.730, 271.705], ["M9", 191.970, 271.705],
    ["M9", 234.090, 271.705], ["M9", 237.330, 271.705], ["M9", 240.570, 271.705], ["M9", 243.810, 271.705], ["M9", 247.050, 271.705],
    ["M9", 39.690, 299.705], ["M9", 42.930, 299.705], ["M9", 46.170, 299.705], ["M9", 49.410, 299.705], ["M9", 52.650, 299.705],
    ["M9", 94.770, 299.705], ["M9", 98.010, 299.705], ["M9", 101.250, 299.705], ["M9", 104.490, 299.705], ["M9", 107.730, 299.705],
    ["M9", 149.850, 299.705], ["M9", 153.090, 299.705], ["M9", 156.330, 299.705], ["M9", 159.570, 299.705], ["M9", 162.810, 299.705],
    ["M9", 204.930, 299.705], ["M9", 208.170, 299.705], ["M9", 211.410, 299.705], ["M9", 214.650, 299.705], ["M9", 217.890, 299.705],
    ["M9", 263.250, 299.705], ["M9", 266.490, 299.705], ["M9", 269.730, 299.705], ["M9", 272.970, 299.705], ["M9", 276.210, 299.705],
]
