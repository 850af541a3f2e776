# Cluster top power grid

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

source flow/common/supply_nets.tcl

# Feed the rails from M9 through stacks of single cuts, which block few
# tracks on M3 to M7. The rails and M9 form a grid of their own, because
# the grid builder finds no path from M2 to M9 past M8 straps of the same
# grid and stops on channels it cannot repair.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_rows 1 -max_columns 1

# Centre each M8 strap on a rail of its own net, VSS on even rows and VDD
# three rows higher, so that no rail stack meets a strap of the other net
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch [expr {6 * $row_height}] \
    -spacing [expr {3 * $row_height - $m8_width}] -offset [expr {8 * $row_height}] -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 straps from M8. The default cut pitch of the via
# arrays sets V6 cuts 34 nm apart, and the deck wants 45.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.08 0.08}

# Join the SRAMs' M4 pins from M9 through stacks of single cuts. Full arrays
# under the 0.8 um M9 straps drew M7 landings wider than M7's 0.64 um limit
# and V6 cuts closer than 45 nm.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen

source flow/common/save.tcl
