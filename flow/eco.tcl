# TIMING ECO ON THE ROUTED BLOCK
# The last setup and hold misses are repaired on the routed database, with
# wires extracted by the kit's rules rather than estimated. One mode is
# repaired a session, since the flow loads one set of constraints at a
# time: the functional constraints with slew, setup and hold, then the
# shift constraints with hold only. Each session updates the global route
# of the nets that it changed, and the last one routes the block again.
#
# Environment: HCE_ECO_IN and HCE_ECO_OUT (database file names in the
# results folder), HCE_ECO_MODE (func or shift), HCE_ECO_ROUTE (1 in the
# last session), HCE_ECO_SETUP_MARGIN and HCE_ECO_HOLD_MARGIN (ps).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HCE_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(HCE_ROOT)/flow/final.tcl
set_wire_rc -clock -layer M5

set mode $::env(HCE_ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(HCE_ROOT)/constraints/hce_$mode.sdc
if {$mode eq "shift"} {
    source $::env(HCE_ROOT)/flow/shift_enables.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# EXTRACTION
# One extraction is read into each corner on its own, so that the fast
# corner's hold is not judged against wires read for the slow one.
set spef $::env(RESULTS_DIR)/$::env(HCE_ECO_IN).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc eco_report {label} {
    puts "ECO $label"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}
eco_report "before repair"

# A mode already within its margins leaves the database as it is. It is
# copied rather than written, since extraction has dropped the router's
# patches from the one in memory.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO: worst setup %.2f ps, worst hold %.2f ps before repair" $worst_setup $worst_hold]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "ECO: $electrical slew, capacitance and fanout violations before repair"
set repair [expr {$worst_hold < $::env(HCE_ECO_HOLD_MARGIN) || $electrical > 0
    || ($worst_setup < $::env(HCE_ECO_SETUP_MARGIN) && $mode eq "func")}]
if {!$repair && (!$::env(HCE_ECO_ROUTE) || [design_is_routed])} {
    puts "ECO: nothing to repair or route"
    file copy -force $::env(RESULTS_DIR)/$::env(HCE_ECO_IN) $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
    exit
}

set block [ord::get_db_block]

# NET SIGNATURES
# A net's signature lists each pin with its instance's master, place and
# orientation. A net whose signature changes loses its wires.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PORT [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# REPAIR ROUND
# One repair inside an incremental global route. Cells that the repair left
# as they were are locked while the new and resized ones are legalized, so
# that no other routed net moves, and every changed net loses its wires.
proc repair_round {label repair} {
    set block [ord::get_db_block]
    set before [net_signatures $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    uplevel #0 $repair

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed 0
    dict for {name pins} [net_signatures $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "ECO: $label repair leaves $changed nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
}

if {$repair} {
    remove_fillers
    set repair_args [list -verbose -hold_margin $::env(HCE_ECO_HOLD_MARGIN)]
    if {$mode eq "func"} {
        lappend repair_args -setup_margin $::env(HCE_ECO_SETUP_MARGIN)
    } else {
        lappend repair_args -hold
    }
    # The functional session starts from the routed block, so it repairs the
    # electrical limits first, before any net has changed. In run 09 eight
    # pins were over the slew limit there (up to 374.5 ps) that the
    # placement estimate of the last round does not show. repair_design
    # reads the global routes rather than the extracted wires, and at a 5%
    # margin it found only three of them in a trial on run 09's block, so
    # it repairs with a margin of 20%.
    set first_repair [list repair_timing {*}$repair_args]
    if {$mode eq "func"} {
        set first_repair "repair_design -slew_margin 20 -cap_margin 20 -verbose\n$first_repair"
    }
    repair_round timing $first_repair

    # Hold buffers can leave a long wire behind a small cell. Run 08's
    # shift session left 0.3209 ns of slew at a chain input (limit 0.32 ns),
    # so slew, capacitance and fanout are repaired after the timing repair,
    # in a round of their own. On the global routes of the first round's
    # nets repair_design stopped with RSZ-0074, so it reads the placement
    # estimate of the wires here, with a margin of 10% for the routing.
    repair_round electrical {
        estimate_parasitics -placement
        repair_design -slew_margin 10 -cap_margin 10 -verbose
    }
}

if {!$::env(HCE_ECO_ROUTE)} {
    write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
    exit
}

# ROUTING
# The routed database keeps every net's guides, and the detailed router
# routes every net that has them, over its old wires if they are kept
# (1.9 million violations in a trial). So every signal wire is removed and
# the block is routed again from the updated guides.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches. Run 07 lost them and showed 11,600 V1 enclosure markers.
write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_report "after repair"
