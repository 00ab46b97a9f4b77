set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ISLAND CONTENTS
# Each gate is the smallest cell of its function that the flow may use, in
# RVT like most of the logic. The flops are the register cell that the scan
# swap uses most, and the clock gate is the cell that the clock script gives
# every gate, so that its swap leaves the spare as it is.
proc smallest_cell {function} {
    set best "NULL"
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${function}x\[0-9p\]+_ASAP7_75t_R\$" $name]} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "NULL" || [$master getWidth] < [$best getWidth])} {
                set best $master
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 960 "No usable $function cell for the spare islands."
    }
    return $best
}

set register_counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr register_counts $name
    }
}
set register [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_counts] 0]

set contents [list \
    inverter_0 [smallest_cell INV] \
    inverter_1 [smallest_cell INV] \
    buffer [smallest_cell BUF] \
    nand [smallest_cell NAND2] \
    nor [smallest_cell NOR2] \
    and_or [smallest_cell AO22] \
    or_and [smallest_cell OA22] \
    xor [smallest_cell XOR2] \
    flop_0 [$db findMaster $register] \
    flop_1 [$db findMaster $register] \
    clock_gate [$db findMaster ICGx2_ASAP7_75t_L]]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Flops and the clock gate are not dont_touch, since the tree builder and
# the clock script must be free to reconnect or swap them (ODB-0370,
# ODB-0368). They get a tie of their own, whose net stays free too.
set free_kinds {flop_0 flop_1 clock_gate}

# KEEP-OUTS
# Macro halos as the floorplan sets them, and the pin side of every macro
# for the width of a pin channel, which carries the macro pin wires and
# their hold buffers.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set channel [expr {round($::env(HCE_MACRO_CHANNEL) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
            incr count
        }
    }
    if {$sum / $count < ([$box xMin] + [$box xMax]) / 2} {
        lappend keepouts [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $halo_y}] \
            [$box xMin] [expr {[$box yMax] + $halo_y}]]
    } else {
        lappend keepouts [list [$box xMax] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $halo_y}]]
    }
}

# The two DMA stages fill the rows between the macro rows on either side
# of the lane boundary, and leave a strip just above the boundary nearly
# empty. Islands in that space stay in the strip.
set boundary [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $boundary} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
    if {[$box yMin] >= $boundary} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    }
}
set strip_top [expr {$boundary + round($::env(HCE_SPARE_STRIP) * $dbu)}]
lappend keepouts [list [$core xMin] $channel_bottom [$core xMax] $boundary]
lappend keepouts [list [$core xMin] $strip_top [$core xMax] $channel_top]

# ROWS AND FIXED CELLS
# Row segments by their lower edge, and the sites that taps and macros
# already hold. Cells placed by the tie repair move in global placement
# and are ignored.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Cells of one island packed into a footprint of rows, widest first, each
# in the first gap that holds it. Returns {kind x y orientation} for each
# cell, or nothing if the footprint is blocked or too full.
proc pack_island {left bottom width rows row_height cells keepouts segments taken} {
    set right [expr {$left + $width}]
    set top [expr {$bottom + $rows * $row_height}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            return {}
        }
    }

    set gaps {}
    for {set y $bottom} {$y < $top} {incr y $row_height} {
        set orientation ""
        if {[dict exists $segments $y]} {
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1 row_orientation
                if {$x0 <= $left && $right <= $x1} {
                    set orientation $row_orientation
                }
            }
        }
        if {$orientation eq ""} {
            return {}
        }
        set blocked {}
        if {[dict exists $taken $y]} {
            set blocked [lsort -integer -index 0 [dict get $taken $y]]
        }
        set start $left
        foreach span $blocked {
            lassign $span x0 x1
            if {$x1 <= $start || $x0 >= $right} {
                continue
            }
            if {$x0 > $start} {
                lappend gaps [list $start $x0 $y $orientation]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$start < $right} {
            lappend gaps [list $start $right $y $orientation]
        }
    }

    set placed {}
    foreach {kind cell_width} [lsort -stride 2 -integer -decreasing -index 1 $cells] {
        set fitted 0
        for {set index 0} {$index < [llength $gaps]} {incr index} {
            lassign [lindex $gaps $index] x0 x1 y orientation
            if {$x1 - $x0 >= $cell_width} {
                lappend placed [list $kind $x0 $y $orientation]
                lset gaps $index 0 [expr {$x0 + $cell_width}]
                set fitted 1
                break
            }
        }
        if {!$fitted} {
            return {}
        }
    }
    return $placed
}

# ISLAND PATTERN
# Islands sit at the centres of a regular grid over the core. One that
# falls on a keep-out moves to the nearest free footprint within half a
# pitch, and is dropped if that brings it within half a pitch of an island
# already placed.
set pitch_x [expr {double([$core dx]) / $::env(HCE_SPARE_COLUMNS)}]
set pitch_y [expr {double([$core dy]) / $::env(HCE_SPARE_ROWS)}]
# Three rows of 48 sites hold the 6.9 um of cells with room for a tap.
set footprint_x [expr {48 * $site_width}]
set footprint_rows 3
set footprint_y [expr {$footprint_rows * $row_height}]

set widths {}
foreach {kind master} $contents {
    dict set widths $kind [$master getWidth]
}
dict set widths tie_logic [$tie_master getWidth]
dict set widths tie_registers [$tie_master getWidth]

# Moves within half a pitch, nearest first
set offsets {}
for {set dy [expr {-int($pitch_y / 2 / $row_height)}]} {$dy * $row_height <= $pitch_y / 2} {incr dy} {
    for {set dx [expr {-int($pitch_x / 2 / $site_width)}]} {$dx * $site_width <= $pitch_x / 2} {incr dx} {
        lappend offsets [list [expr {hypot($dx * $site_width, $dy * $row_height)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

set islands {}
for {set row 0} {$row < $::env(HCE_SPARE_ROWS)} {incr row} {
    for {set column 0} {$column < $::env(HCE_SPARE_COLUMNS)} {incr column} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set left [expr {[$core xMin] + $site_width * round(($centre_x - $footprint_x / 2 - [$core xMin]) / $site_width)}]
        set bottom [expr {[$core yMin] + $row_height * round(($centre_y - $footprint_y / 2 - [$core yMin]) / $row_height)}]

        set cells {}
        foreach offset $offsets {
            lassign $offset distance dx dy
            set cells [pack_island [expr {$left + $dx * $site_width}] [expr {$bottom + $dy * $row_height}] \
                $footprint_x $footprint_rows $row_height $widths $keepouts $segments $taken]
            if {[llength $cells]} {
                set left [expr {$left + $dx * $site_width}]
                set bottom [expr {$bottom + $dy * $row_height}]
                break
            }
        }
        if {![llength $cells]} {
            continue
        }

        set x [expr {$left + $footprint_x / 2}]
        set y [expr {$bottom + $footprint_y / 2}]
        set crowded 0
        foreach island $islands {
            lassign $island other_x other_y
            if {abs($x - $other_x) < $pitch_x / 2 && abs($y - $other_y) < $pitch_y / 2} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend islands [list $x $y $cells]
            foreach cell $cells {
                lassign $cell kind cell_x cell_y
                dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [dict get $widths $kind]}]]
            }
        }
    }
}

# CELLS AND TIES
# Every input is tied low, which leaves the flops' and the gate's clocks
# inactive and their scan and enable pins off. Outputs stay open.
set index 0
set locked {}
foreach island $islands {
    set prefix [format "spare_%02d" $index]
    set ties {}
    foreach group {logic registers} {
        set net [odb::dbNet_create $block "${prefix}_low_$group"]
        $net setSigType SIGNAL
        dict set ties $group $net
    }
    lappend locked [dict get $ties logic]

    foreach cell [lindex $island 2] {
        lassign $cell kind x y orientation
        if {$kind in {tie_logic tie_registers}} {
            set master $tie_master
        } else {
            set master [dict get $contents $kind]
        }
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM

        if {$kind eq "tie_logic"} {
            [$inst findITerm $tie_pin] connect [dict get $ties logic]
        } elseif {$kind eq "tie_registers"} {
            [$inst findITerm $tie_pin] connect [dict get $ties registers]
        } else {
            set group [expr {$kind in $free_kinds ? "registers" : "logic"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $ties $group]
                }
            }
        }
        if {$kind ni $free_kinds} {
            lappend locked $inst
        }
    }
    incr index
}

# global_connect skips dont_touch cells, so supplies come first.
global_connect
foreach object $locked {
    $object setDoNotTouch 1
}

# REACH
# Every site is checked against the nearest island centre, on a 0.54 um
# grid over the rows.
set step [expr {2 * $row_height}]
set worst 0.0
set worst_point {}
dict for {y row_segments} $segments {
    if {($y - [$core yMin]) % $step} {
        continue
    }
    foreach segment $row_segments {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x $step} {
            set nearest inf
            foreach island $islands {
                set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
}
set worst [expr {$worst / $dbu}]

set cell_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cell_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
utl::info FLW 961 [format "%d spare islands at %.2f x %.2f um pitch, %d cells, %.1f um2." \
    [llength $islands] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $cell_count $spare_area]
utl::info FLW 962 [format "Farthest site from a spare island: %.1f um at (%.2f, %.2f)." \
    $worst [expr {[lindex $worst_point 0] / double($dbu)}] [expr {[lindex $worst_point 1] / double($dbu)}]]
if {$worst > $::env(HCE_SPARE_REACH)} {
    utl::error FLW 963 [format "A site lies %.1f um from the nearest spare island, over %s um." \
        $worst $::env(HCE_SPARE_REACH)]
}
