# ECO on the routed database

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]

# Mend the level's own layout faults, then repair what misses on the
# extracted layout, in rounds until one finds nothing to do
foreach fix $eco_fixes {
    source $fix
}
set hold_target $routed_hold_margin
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    source flow/common/eco_round.tcl
    if {!$round_changed} break
}
source flow/common/save.tcl
