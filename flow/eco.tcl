# TIMING ECO ON THE ROUTED BLOCK
# The last misses are repaired on the routed database, with wires extracted
# by the kit's rules. Each session loads one mode and one corner, as
# signoff does, so that the port budgets take the same reference registers
# from the same clock arrivals: setup and slew in functional operation at
# the slow corner, then hold at the fast corner in functional operation and
# in shift. The last session routes the nets that the repairs changed and
# keeps every other wire.
#
# Environment: HCE_ECO_STEP (extract, repair or report), HCE_ECO_IN and
# HCE_ECO_OUT (database file names in the results folder), HCE_ECO_MODE
# (func or shift), HCE_ECO_ROUTE (1 in the last session),
# HCE_ECO_SETUP_MARGIN, HCE_ECO_HOLD_MARGIN and HCE_ECO_GUARD_SLACK (ps),
# HCE_ECO_GUARD (file of guarded nets), CORNERS (the session's one corner).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HCE_ECO_IN)
set block [ord::get_db_block]
set step $::env(HCE_ECO_STEP)
set spef_in $::env(RESULTS_DIR)/$::env(HCE_ECO_IN).spef

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so a
# database that is routed further is never extracted in the same session
# before it is written. Run 13 routed the changed nets after an extraction
# and got two million violations on the kept wires. Nets that an earlier
# session changed have no wires yet and are timed without them.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_in
    exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(HCE_ROOT)/flow/final.tcl
source $::env(HCE_ROOT)/flow/eco_route.tcl
set_wire_rc -clock -layer M5

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "ECO: a session loads exactly one corner, not '$::env(CORNERS)'"
}
read_spef $spef_in

# CONSTRAINTS
# The constraints are read after the parasitics, since the port budgets
# take their reference register from the extracted clock arrivals.
set mode $::env(HCE_ECO_MODE)
set ::clock_tree_built 1
set ::scan_enable_at_flops 1
read_sdc $::env(HCE_ROOT)/constraints/hce_$mode.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc eco_report {label} {
    puts "ECO $label ($::mode, $::corner)"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -digits 2
    report_tns -min -digits 2
    report_checks -path_delay max -group_path_count 5 -format end -digits 2
    report_checks -path_delay min -group_path_count 5 -format end -digits 2
    puts [format "ECO %s: %s %s worst setup %.2f ps, worst hold %.2f ps" $label $::mode $::corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SETUP GUARD
# Hold is repaired at the fast corner, where the slow corner's setup is not
# loaded. The setup session lists every net whose driver has less than
# HCE_ECO_GUARD_SLACK of functional setup slack at the slow corner, and the
# hold sessions keep those nets from repair. Run 12 put a 45 ps shift hold
# buffer on a port net that then missed setup at SS by 4.5 ps.
proc write_guard {file threshold} {
    set guarded {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
        } else {
            set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $threshold} {
            lappend guarded [$net getName]
        }
    }
    set channel [open $file w]
    puts $channel [join $guarded \n]
    close $channel
    puts "ECO: [llength $guarded] nets with less than $threshold ps of setup slack at $::corner"
}

if {$step eq "report"} {
    eco_report "last report"
    exit
}

eco_report "before repair"

# A session already within its margins leaves the database as it is. It
# is copied rather than written, with its extraction.
set hold_session [expr {$corner eq "fast"}]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "ECO: $electrical slew, capacitance and fanout violations before repair"
if {$hold_session} {
    set repair [expr {$worst_hold < $::env(HCE_ECO_HOLD_MARGIN)}]
} else {
    set repair [expr {$electrical > 0 || $worst_setup < $::env(HCE_ECO_SETUP_MARGIN)}]
}
if {!$hold_session} {
    write_guard $::env(HCE_ECO_GUARD) $::env(HCE_ECO_GUARD_SLACK)
}
if {!$repair && (!$::env(HCE_ECO_ROUTE) || [design_is_routed])} {
    puts "ECO: nothing to repair or route"
    file copy -force $::env(RESULTS_DIR)/$::env(HCE_ECO_IN) $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
    if {$::env(HCE_ECO_ROUTE)} {
        file copy -force $spef_in $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT).spef
    }
    exit
}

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
# One repair inside an incremental global route. Every cell of the routed
# block is locked while the new ones are legalized, so that none moves,
# and every changed net loses its wires. In a trial on run 11's block the
# legalizer moved an AO22x1 that the slew repair had made an AO22x2 by one
# site, which signoff's frozen check counts as a moved cell.
set changed_nets [dict create]
proc repair_round {label repair} {
    set block [ord::get_db_block]
    set before [net_signatures $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    global_route -start_incremental
    uplevel #0 $repair

    # A cell that grew and now overlaps a neighbour gets its old master back,
    # since it would have to move.
    set grown {}
    set others {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            continue
        }
        if {[[$inst getMaster] getWidth] > [[dict get $masters $name] getWidth]} {
            lappend grown $inst
        }
        lappend others $inst
    }
    set reverted 0
    foreach inst $grown {
        set box [$inst getBBox]
        foreach other $others {
            set near [$other getBBox]
            if {$other ne $inst && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]
                && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
                && ![[$other getMaster] isFiller]} {
                $inst swapMaster [dict get $masters [$inst getName]]
                incr reverted
                break
            }
        }
    }
    puts "ECO: $label repair grew [llength $grown] cells, $reverted of them back to their old size"

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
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
            dict set ::changed_nets $name 1
            incr changed
        }
    }
    puts "ECO: $label repair leaves $changed nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${::mode}_${::corner}_$label.rpt
}

# GUARDED NETS
set guarded {}
if {$hold_session} {
    set channel [open $::env(HCE_ECO_GUARD)]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend guarded $net
        }
    }
    close $channel
    puts "ECO: [llength $guarded] nets guarded for setup at the slow corner"
}

if {$repair} {
    remove_fillers
    if {$hold_session} {
        repair_round hold [list repair_timing -hold -verbose -hold_margin $::env(HCE_ECO_HOLD_MARGIN)]
    } else {
        # The setup session starts from the routed block, so it repairs the
        # electrical limits first, before any net has changed. In run 09 eight
        # pins were over the slew limit there (up to 374.5 ps) that the
        # placement estimate of the last round does not show. repair_design
        # reads the global routes rather than the extracted wires, and at a 5%
        # margin it found only three of them in a trial on run 09's block, so
        # it repairs with a margin of 20%. Buffers are kept, since the frozen
        # check holds every cell of the routed block in its place.
        repair_round setup [list apply {{margin} {
            repair_design -slew_margin 20 -cap_margin 20 -verbose
            repair_timing -setup -verbose -setup_margin $margin -skip_buffer_removal
        }} $::env(HCE_ECO_SETUP_MARGIN)]
    }

    # Hold buffers can leave a long wire behind a small cell. Run 08's shift
    # session left 0.3209 ns of slew at a chain input (limit 0.32 ns), so slew,
    # capacitance and fanout are repaired after the timing repair, in a round
    # of their own. On the global routes of the first round's nets
    # repair_design stopped with RSZ-0074, so it reads the placement estimate
    # of the wires here, with a margin of 10% for the routing.
    repair_round electrical {
        estimate_parasitics -placement
        repair_design -slew_margin 10 -cap_margin 10 -verbose
    }
    foreach net $guarded {
        $net setDoNotTouch 0
    }
}

if {!$::env(HCE_ECO_ROUTE)} {
    write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
    exit
}

# ROUTING
# The router's first three passes leave every net that still has its
# wires, and later passes touch one only at a violation, so the guides can
# stay. Run 13 saw two million violations when the block had been
# extracted in the same session.
write_db $::env(RESULTS_DIR)/[file rootname $::env(HCE_ECO_OUT)]_unrouted.odb
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets to route"
set pinless [route_changed_nets $::env(REPORTS_DIR)/5_eco_drc.rpt]
puts "ECO: [llength $pinless] nets rerouted for DRT-1231: $pinless"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches. Run 07 lost them and showed 11,600 V1 enclosure markers.
write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)

set spef_out $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_out
read_spef $spef_out
eco_report "after repair"
