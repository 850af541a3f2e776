# Cell use of the cluster top's channels

# Usage: CHANNEL_DEF=routed.def PARTITION_LEF=bct_complex.lef openroad -exit channel_use.tcl
# Prints the rows, the cells (taps and fillers left out) and their share in
# each region of the floorplan guide's centre strip table. The regions are
# found from the macros, so the script serves any outline.

# Read the kit, the macros and the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(CHANNEL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Find the region edges from the macros
set partition_right 0.0
set partition_left 1e9
set partition_bottom 1e9
set partition_top 0.0
set imem_x {}
set bank_x {}
set bank_bottom 1e9
set bank_top 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {[$master getName] eq "bct_complex"} {
        if {$x0 < 1.0} {
            set partition_right [expr {max($partition_right, $x1)}]
        } else {
            set partition_left [expr {min($partition_left, $x0)}]
        }
        set partition_bottom [expr {min($partition_bottom, $y0)}]
        set partition_top [expr {max($partition_top, $y1)}]
    } elseif {[string match *imem* [$inst getName]]} {
        lappend imem_x [list $x0 $x1]
    } else {
        lappend bank_x [list $x0 $x1]
        set bank_bottom [expr {min($bank_bottom, $y0)}]
        set bank_top [expr {max($bank_top, $y1)}]
    }
}
set imem_x [lsort -unique -real -index 0 $imem_x]
set bank_x [lsort -unique -real -index 0 $bank_x]
if {[llength $imem_x] != 2 || [llength $bank_x] != 4} {
    puts "channel_use: FAIL expected two IMEM columns and four bank columns, found [llength $imem_x] and [llength $bank_x]"
    exit 1
}
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

# Columns from west to east, bands from south to north
set columns [list \
    column_channel 0.0 $partition_right \
    fetch $partition_right [lindex $imem_x 0 0] \
    imem [lindex $imem_x 0 0] [lindex $imem_x 0 1] \
    gap [lindex $imem_x 0 1] [lindex $bank_x 0 0] \
    bank [lindex $bank_x 0 0] [lindex $bank_x 0 1] \
    control [lindex $bank_x 0 1] [lindex $bank_x 1 0] \
    bank [lindex $bank_x 1 0] [lindex $bank_x 1 1] \
    spine [lindex $bank_x 1 1] [lindex $bank_x 2 0] \
    bank [lindex $bank_x 2 0] [lindex $bank_x 2 1] \
    control [lindex $bank_x 2 1] [lindex $bank_x 3 0] \
    bank [lindex $bank_x 3 0] [lindex $bank_x 3 1] \
    gap [lindex $bank_x 3 1] [lindex $imem_x 1 0] \
    imem [lindex $imem_x 1 0] [lindex $imem_x 1 1] \
    fetch [lindex $imem_x 1 1] $partition_left \
    column_channel $partition_left $die_right]
set bands [list south 0.0 $partition_bottom below $partition_bottom $bank_bottom \
    array $bank_bottom $bank_top above $bank_top $partition_top north $partition_top $die_top]
proc region {x y} {
    foreach {name low high} $::bands {
        if {$y >= $low && $y < $high} {
            set band $name
            break
        }
    }
    foreach {name low high} $::columns {
        if {$x >= $low && $x < $high} {
            return [list $name $band]
        }
    }
    error "channel_use: no region holds ($x, $y)"
}

# Count the rows, site by site, and the cells by their origin
set rows {}
set cells {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [um [[$row getSite] getWidth]]
    set height [um [[$row getSite] getHeight]]
    set y [expr {[um [$box yMin]] + $height / 2}]
    for {set x [um [$box xMin]]} {$x < [um [$box xMax]] - 1e-6} {set x [expr {$x + $site}]} {
        dict incr rows [region [expr {$x + $site / 2}] $y]
    }
}
set site_area [expr {$site * $height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILL*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
    set box [$inst getBBox]
    set key [region [um [$box xMin]] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
    dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0.0) + [um [$box getDX]] * [um [$box getDY]]}]
}

# Print each column's bands, and the totals
set total_rows 0.0
set total_cells 0.0
puts [format "channel_use: %-16s %-6s %10s %10s %6s" column band rows_um2 cells_um2 use]
foreach column {spine control fetch gap imem bank column_channel} {
    foreach band {south below array above north} {
        set key [list $column $band]
        if {![dict exists $rows $key]} continue
        set area [expr {[dict get $rows $key] * $site_area}]
        set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
        set total_rows [expr {$total_rows + $area}]
        set total_cells [expr {$total_cells + $used}]
        puts [format "channel_use: %-16s %-6s %10.0f %10.0f %5.1f%%" $column $band $area $used [expr {100 * $used / $area}]]
    }
}
foreach band {south north} {
    set area 0.0
    set used 0.0
    dict for {key count} $rows {
        if {[lindex $key 1] ne $band} continue
        set area [expr {$area + $count * $site_area}]
        if {[dict exists $cells $key]} {
            set used [expr {$used + [dict get $cells $key]}]
        }
    }
    puts [format "channel_use: %-16s %-6s %10.0f %10.0f %5.1f%%" all $band $area $used [expr {100 * $used / $area}]]
}
puts [format "channel_use: %-16s %-6s %10.0f %10.0f %5.1f%%" all all $total_rows $total_cells [expr {100 * $total_cells / $total_rows}]]
