set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Track nearest to a coordinate, in um, across the tracks of one layer.
proc on_track {layer coordinate axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    set index [expr {max(0, min($count - 1, $index))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

proc layer_width {layer} {
    set layer [[ord::get_db_tech] findLayer $layer]
    return [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Ports of one interface in bus order, most significant bit first.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary -decreasing $names]
}

# Pins of a west or east side, spread evenly from top to bottom of a span,
# alternating between M4 and M6.
proc place_side {names x low high} {
    set pitch [expr {($high - $low) / [llength $names]}]
    set slot 0
    foreach name $names {
        set layer [expr {$slot % 2 ? "M6" : "M4"}]
        set y [on_track $layer [expr {$high - ($slot + 0.5) * $pitch}] y]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list 0.2 [layer_width $layer]] -force_to_die_boundary
        incr slot
    }
}

set corner 3.0
set middle [expr {$die_height / 2}]

# WEST: TRANSACTION LAYER
place_side [ports_matching txh_*] 0 [expr {$middle + 0.5}] [expr {$die_height - $corner}]
place_side [ports_matching rxh_*] 0 $corner [expr {$middle - 0.5}]

# EAST: LINK LAYER
place_side [ports_matching txf_*] $die_width [expr {$middle + 0.5}] [expr {$die_height - $corner}]
place_side [ports_matching rxf_*] $die_width $corner [expr {$middle - 0.5}]

# NORTH AND SOUTH
# One row of slots spans the north edge: the lower half of the DMA bus on
# the west, then AHB-Lite, clocks, resets and scan, then the upper half.
# Each DMA bit leaves on the south edge on the same track and layer, so it
# runs straight down across both lanes.
set dma_in [lsort -dictionary [ports_matching dma_in*]]
set half [expr {[llength $dma_in] / 2}]
set control [concat [ports_matching ahb_*] \
    clk_core clk_fab clk_hst clk_scan rst_core_n rst_fab_n rst_hst_n \
    [ports_matching scan_*]]
set north [concat [lrange $dma_in 0 [expr {$half - 1}]] $control [lrange $dma_in $half end]]

set pitch [expr {($die_width - 2 * $corner) / [llength $north]}]
set slot 0
foreach name $north {
    set layer [expr {$slot % 2 ? "M7" : "M5"}]
    set x [on_track $layer [expr {$corner + ($slot + 0.5) * $pitch}] x]
    set size [list [layer_width $layer] 0.2]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
        -pin_size $size -force_to_die_boundary
    if {[regsub {^dma_in} $name dma_out partner]} {
        place_pin -pin_name $partner -layer $layer -location [list $x 0] \
            -pin_size $size -force_to_die_boundary
    }
    incr slot
}

# Every port must have found a side.
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 920 "Port [$bterm getName] has no pin placement."
    }
}
