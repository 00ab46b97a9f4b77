# TIMING ECO ON THE ROUTED BLOCK
# The last misses are repaired on the routed database, with wires extracted
# by the kit's rules. Each session loads one mode and one corner, as
# signoff does, so that the port budgets take the same reference registers
# from the same clock arrivals: setup and slew in functional operation at
# the slow corner, then hold at the fast corner in functional operation and
# in shift. A session of its own then routes the nets that the repairs
# changed and keeps every other wire.
#
# Environment: HCE_ECO_STEP (extract, repair, route or report), HCE_ECO_IN
# and HCE_ECO_OUT (database file names in the results folder), HCE_ECO_MODE
# (func or shift), HCE_ECO_SETUP_MARGIN, HCE_ECO_HOLD_MARGIN and
# HCE_ECO_GUARD_SLACK (ps), HCE_ECO_GUARD (file of guarded nets),
# HCE_ECO_PINLESS (file of nets rerouted for DRT-1231), CORNERS (the
# session's one corner).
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

# ROUTING
# The router's first three passes leave every net that still has its
# wires, and later passes touch one only at a violation, so the guides can
# stay. A pin without access (DRT-1231) stops the router, on nets that the
# repairs did not touch: the net is added to the list and the session
# fails, and the next session starts again from the repaired database with
# the wires of every listed net removed. Run 15 routed again in the failed
# session and stopped at 704 violations, where run 14's fresh session
# routed clean.
if {$step eq "route"} {
    set pinless_file $::env(HCE_ECO_PINLESS)
    set pinless {}
    if {[file exists $pinless_file]} {
        set channel [open $pinless_file]
        set pinless [split [string trim [read $channel]] \n]
        close $channel
    }
    foreach name $pinless {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: $pinless_file names $name, which is not a net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [llength $pinless] nets rerouted for DRT-1231: $pinless"

    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "ECO: $unrouted nets to route"
    if {$unrouted > 0} {
        set net [route_once $::env(REPORTS_DIR)/5_eco_drc.rpt]
        if {$net ne ""} {
            set channel [open $pinless_file a]
            puts $channel $net
            close $channel
            error "ECO: DRT-1231 on net $net, which the next session routes again"
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # The database is written before extraction, which drops the router's
    # patches. Run 07 lost them and showed 11,600 V1 enclosure markers.
    write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT).spef
    exit
}

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "ECO: a session loads exactly one corner, not '$::env(CORNERS)'"
}

# PARASITICS
# Every net keeps its extracted wires, and a net that a repair changes is
# estimated from the placement. With no estimate loaded, the resizer timed
# changed nets with no wire at all (EST-0027): run 15's setup session ended
# at +10.48 ps and the routed block at +0.67 ps.
estimate_parasitics -placement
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
if {!$repair} {
    puts "ECO: nothing to repair"
    file copy -force $::env(RESULTS_DIR)/$::env(HCE_ECO_IN) $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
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
proc repair_round {label repair {finish {}}} {
    set block [ord::get_db_block]
    set before [net_signatures $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    global_route -start_incremental

    # A cell that grew and now overlaps a neighbour gets its old master back,
    # since it would have to move, and the repair runs again with that cell
    # kept from resizing, so that it finds another fix. In run 15 the setup
    # repair reported +10.50 ps with one cell grown, which was then reverted.
    set held {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        uplevel #0 $repair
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
        set reverted {}
        foreach inst $grown {
            set box [$inst getBBox]
            foreach other $others {
                set near [$other getBBox]
                if {$other ne $inst && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]
                    && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
                    && ![[$other getMaster] isFiller]} {
                    $inst swapMaster [dict get $masters [$inst getName]]
                    lappend reverted [$inst getName]
                    break
                }
            }
        }
        puts "ECO: $label repair pass $pass grew [llength $grown] cells,\
            [llength $reverted] of them back to their old size: $reverted"
        if {![llength $reverted]} {
            break
        }
        foreach name $reverted {
            set inst [$block findInst $name]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    uplevel #0 $finish
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    puts [format "ECO: %s round leaves worst setup %.2f ps, worst hold %.2f ps before routing" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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

# SLOW LONG NETS
# repair_design places repeaters by a Steiner estimate of each wire, which
# can keep a long net within the slew limit that the extraction puts over
# it. It then grows the driver, which cannot move and gets its old size
# back. In run 15 this left scan_out_14_buffered, 150 um from its gate to
# the port buffer, at 0.3208 ns at SS. A load pin still over the limit gets
# a buffer halfway between its driver and itself. A buffer and its net must
# not share a name: in run 18 insert_buffer numbered both slew_split15113,
# and the netlist, with a cell and a wire of one name, stopped Yosys in
# signoff's gate simulation and frozen check.
proc split_slow_nets {} {
    set report [with_output_to_variable text {
        report_check_types -max_slew -violators
    }]
    set split 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set load [sta::find_pin $name]
        if {$load eq "NULL" || ![sta::Pin_is_load $load] || [sta::Pin_is_top_level_port $load]} {
            puts "ECO: $name is over the slew limit and is not a load pin, left to repair_design"
            continue
        }
        set iterm [sta::sta_to_db_pin $load]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            puts "ECO: $name is over the slew limit on a net without a driving cell, left to repair_design"
            continue
        }
        lassign [$iterm getAvgXY] ok load_x load_y
        lassign [$driver getAvgXY] ok driver_x driver_y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
        set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
        insert_buffer -load_pins $load -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
            -buffer_name slew_split -net_name slew_split_net
        puts [format "ECO: %s split at (%.1f, %.1f) um" $name $x $y]
        incr split
    }
    puts "ECO: $split slow nets split"
}

# SCAN INPUTS
# The setup guard keeps a whole net from hold repair, so a scan input whose
# chain net also feeds a path with little setup slack keeps its hold miss
# (run 18: tx.lookup.written_context[45]/SI at +2.98 ps after the
# functional hold session). An SI pin has no functional path, and its own
# setup paths are the chain's, with nanoseconds to spare in every mode, so
# a scan input still under the hold margin gets a hold buffer of its own in
# front of it, which loads the shared net with one input pin.
proc buffer_scan_inputs {margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
            set pin [$path_end pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            lassign [$iterm getAvgXY] ok x y
            insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold -net_name scan_hold_net
            $net setDoNotTouch $held
            incr added
        }
    }
    puts "ECO: $added hold buffers in front of scan inputs"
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
        repair_round hold [list repair_timing -hold -verbose -hold_margin $::env(HCE_ECO_HOLD_MARGIN)] \
            [list buffer_scan_inputs $::env(HCE_ECO_HOLD_MARGIN)]
    } else {
        # The setup session starts from the routed block, so it repairs the
        # electrical limits first, before any net has changed. In run 09 eight
        # pins were over the slew limit there (up to 374.5 ps) that the
        # placement estimate of the last round does not show. repair_design
        # reads the global routes rather than the extracted wires, and at a 5%
        # margin it found only three of them in a trial on run 09's block, so
        # it repairs with a margin of 20%. Buffers are kept, since the frozen
        # check holds every cell of the routed block in its place.
        #
        # A net that the repair changes is timed with its placement estimate,
        # which ranged from 0.63 to 1.30 times the extraction (10th to 90th
        # percentile) on run 15's routed block, and the repair favours the
        # changes whose estimate gains most. In run 17 a pin swap moved a
        # context macro's read data net, estimated at 8.2 fF where its wire
        # has 15.8 fF, and the session read +17.8 ps at
        # rx.context_loop.write_context[55] where the routed block had
        # +2.5 ps. Pins are therefore not swapped, and after each repair the
        # extraction is read again, which puts the old wire back on every net
        # whose pins kept their names (resized and swapped cells), and setup
        # is repaired again until it holds its margin there.
        repair_round setup [list apply {{margin spef} {
            repair_design -slew_margin 20 -cap_margin 20 -verbose
            for {set pass 1} {$pass <= 3} {incr pass} {
                repair_timing -setup -verbose -setup_margin $margin -skip_buffer_removal -skip_pin_swap
                read_spef $spef
                set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
                puts [format "ECO: setup pass %d leaves %.2f ps on the extraction" $pass $worst]
                if {$worst >= $margin} {
                    break
                }
            }
        }} $::env(HCE_ECO_SETUP_MARGIN) $spef_in] split_slow_nets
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

write_db $::env(RESULTS_DIR)/$::env(HCE_ECO_OUT)
