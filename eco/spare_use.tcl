# SPARE INVERTER PAIR IN METAL ONLY
# A copy of the final database takes two spare inverters of one island into
# a net with ample slack, and only the nets that change are routed. This is
# the procedure of a metal-only fix: cells stay where they are, and the
# frozen check then compares the base layers with the final database.
#
# Environment: HCE_SPARE_IN and HCE_SPARE_OUT (database paths),
# HCE_SPARE_SPEF (extraction of the input), HCE_SPARE_LOG (what changed).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HCE_SPARE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(HCE_ROOT)/flow/final.tcl
source $::env(HCE_ROOT)/flow/eco_route.tcl
read_spef $::env(HCE_SPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HCE_ROOT)/constraints/hce_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ISLAND
# The island nearest the core's center that has two inverters.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set islands [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
        dict lappend islands [lindex [split [$inst getName] _] 1] $inst
    }
}
set best ""
dict for {island inverters} $islands {
    if {[llength $inverters] < 2} {
        continue
    }
    lassign [center [lindex $inverters 0]] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $island
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "SPARE: no island with two spare inverters"
}
lassign [lrange [lsort [dict get $islands $best]] 0 1] first second
lassign [center $first] island_x island_y

# TARGET NET
# A register input within 20 um of the island, with the most setup slack at
# the slow corner, on a net that drives it alone.
set target ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center $inst] x y
    if {hypot($x - $island_x, $y - $island_y) > 20 * $dbu} {
        continue
    }
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set slack [get_property [sta::find_pin [$inst getName]/D] slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    if {$target eq "" || $slack > $target_slack} {
        set target $iterm
        set target_slack $slack
    }
}
if {$target eq ""} {
    error "SPARE: no register input near island $best"
}
set net [$target getNet]
set sink "[[$target getInst] getName]/D"
puts [format "SPARE: island %s, %s and %s into %s ahead of %s (%.1f ps of setup slack)" \
    $best [$first getName] [$second getName] [$net getName] $sink $target_slack]

# RECONNECTION
# Each spare input leaves its tie net, and the pair goes between the net
# and the register input. The spares and their tie net are dont_touch, and
# odb refuses to reconnect them until that is cleared.
set touched [list [$net getName]]
foreach inverter [list $first $second] {
    set input [$inverter findITerm A]
    set tie [$input getNet]
    lappend touched [$tie getName]
    $inverter setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
}
global_route -start_incremental
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block spare_use_middle]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block spare_use_output]
[$second findITerm Y] connect $output
$target disconnect
$target connect $output
lappend touched spare_use_middle spare_use_output
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach inverter [list $first $second] {
    $inverter setDoNotTouch 1
}

# ROUTING
set pinless [route_changed_nets [file rootname $::env(HCE_SPARE_OUT)]_drc.rpt]
write_db $::env(HCE_SPARE_OUT)

set channel [open $::env(HCE_SPARE_LOG) w]
puts $channel "island $best"
puts $channel "inverters [$first getName] [$second getName]"
puts $channel "net [$net getName] sink $sink setup_slack_ps $target_slack"
puts $channel "touched [lsort -unique $touched]"
puts $channel "rerouted_for_pin_access $pinless"
close $channel

# TIMING OF THE CHANGED PATH
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HCE_SPARE_OUT).spef
read_spef $::env(HCE_SPARE_OUT).spef
report_checks -path_delay max -to [sta::find_pin $sink] -format full -digits 2
