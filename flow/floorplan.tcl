set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
# Flops are counted at the area of their SDFH twin, since the swap follows
# right after the floorplan is made.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds cells and macros at the starting utilization:
#   core area = (cell area + macro area) / utilization
#   height    = sqrt(core area / aspect), width = core area / height
# The height is rounded to 2.16 um, eight rows of 0.27 um and 45 M4 tracks
# of 0.048 um, and the width to 0.432 um, eight sites of 0.054 um and nine
# M5 tracks of 0.048 um, so rows, tracks and macro positions share a grid.
set utilization [expr {$::env(HCE_UTILIZATION) / 100.0}]
set aspect $::env(HCE_ASPECT)
set margin $::env(HCE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
set width [expr {0.432 * round($core_area / $height / 0.432)}]

# Each lane is half the core and must hold a macro row with its halos.
set lane_room [expr {$height / 2 - $macro_height - 2 * $::env(MACRO_ROWS_HALO_Y)}]
if {$lane_room < 10.0} {
    utl::error FLW 910 "A lane of [expr {$height / 2}] um leaves only $lane_room um beside its macro row."
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::info FLW 911 [format "Cells %.1f um2 (%d flops as SDFH), macros %.1f um2." \
    $cell_area $flops $macro_area]
utl::info FLW 912 [format "Core %.3f x %.3f um, %.1f%% utilization, aspect %.3f." \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
    [expr {$width / $height}]]
