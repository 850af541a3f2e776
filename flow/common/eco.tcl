# ECO on the routed database

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]

# Mend the level's own layout faults, then repair what misses on the
# extracted layout
foreach fix $eco_fixes {
    source $fix
}
set hold_target $routed_hold_margin
source flow/common/eco_round.tcl
source flow/common/save.tcl
