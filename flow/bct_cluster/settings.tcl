# Cluster top settings

set level bct_cluster

# Constraints
set sdc_files {constraints/bct_cluster_func.sdc}
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Macros
# The partition's abstract and timing views come from make, which falls back
# on an outline of the partition's size until the partition flow writes them.
set partition_master bct_complex
set partition_lef $::env(PARTITION_LEF)
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]
set sram_master fakeram7_256x32

# Instance names: the number after the word gives the index
set partition_pattern {u_core(\d+)}
set imem_pattern {imem\D*(\d+)}
set bank_pattern {bank\D*(\d+)}
set fifo_head_pattern {*u_fifo.head_*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan, in um
set site_width 0.054
set row_height 0.27
set south_band 10.0
set north_band 6.0
set column_channel 8.0
set fetch_channel 10.0
set imem_gap 6.0
set control_channel 12.0
set spine_width 20.0
set bank_gap 3.36
set macro_halo 2.0
set row_min_width 4.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid, in um
set m9_width 0.8
set m9_pitch 3.24
set m8_width 0.36
set bump_pitch 35.0
set bump_pad 16.0

# Placement
set place_density 0.60
