# Core complex power grid

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

source flow/common/supply_nets.tcl

# Lay rails on M1 and M2 along the rows, and straps on M5, which are also the
# partition's supply pins for the top's via stacks
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_pin_layer]
pdngen

source flow/common/save.tcl
