set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set channel $::env(HCE_MACRO_CHANNEL)
set gap $::env(HCE_MACRO_GAP)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Positions on the grid that rows, sites and M4 and M5 tracks share.
proc on_grid {value step} {
    return [expr {$step * round($value / $step)}]
}

# CONTEXT MACROS BY LANE
# The TX contexts sit in the north lane and the RX contexts in the south
# lane, each row in bank order from west to east.
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {\[([0-9]+)\]} $name -> bank]} {
        utl::error FLW 930 "Macro $name has no bank index."
    }
    switch -glob -- $name {
        tx.* { dict lappend lanes north [list $bank $inst] }
        rx.* { dict lappend lanes south [list $bank $inst] }
        default { utl::error FLW 931 "Macro $name belongs to neither context unit." }
    }
}

# MACRO ROWS
# Macros stand in pairs whose pins, all on the west edge in M4, face a
# shared channel: the west macro is mirrored (MY) and the east one is not
# (R0). The lane's context logic fills the gaps between the pairs. With an
# odd count the last macro faces that logic alone.
dict for {lane entries} $lanes {
    set macros {}
    foreach entry [lsort -integer -index 0 $entries] {
        lappend macros [lindex $entry 1]
    }
    set width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
    set height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

    set units {}
    for {set index 0} {$index + 1 < [llength $macros]} {incr index 2} {
        lappend units [lrange $macros $index [expr {$index + 1}]]
    }
    if {[llength $macros] % 2} {
        lappend units [list [lindex $macros end]]
    }

    set row_width [expr {([llength $units] - 1) * $gap}]
    foreach unit $units {
        set row_width [expr {$row_width + [llength $unit] * $width + ([llength $unit] - 1) * $channel}]
    }

    set fraction [expr {$lane eq "north" ? 0.75 : 0.25}]
    set y [on_grid [expr {$core_bottom + $fraction * $core_height - $height / 2}] 2.16]
    set x [expr {$core_left + ($core_width - $row_width) / 2}]

    foreach unit $units {
        if {[llength $unit] == 2} {
            set orientations {MY R0}
            set steps [list [expr {$width + $channel}] [expr {$width + $gap}]]
        } else {
            set orientations {R0}
            set steps [list [expr {$width + $gap}]]
        }
        foreach inst $unit orientation $orientations step $steps {
            set location [list [on_grid $x 0.432] $y]
            place_macro -macro_name [$inst getName] -location $location -orientation $orientation
            $inst setPlacementStatus FIRM
            set x [expr {$x + $step}]
        }
    }
}

# KEEP-OUTS
# The placement blockage matches the rows that tapcell leaves out around
# each macro, so no cell lands in the halo and every row beside a macro
# still ends in a tap.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
