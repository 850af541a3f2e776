# Fill

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open

# Fill every gap in the rows
filler_placement -prefix $fill_prefix $filler_cells
check_placement -verbose

source flow/common/save.tcl
