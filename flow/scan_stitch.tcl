set block [ord::get_db_block]
set db [ord::get_db]
set functional_clocks {clk_core clk_fab clk_hst}

# Functional clock ports that reach a pin, found backwards through the
# clock tree, clock gates and clock muxes. A cell with a CLK pin, such as a
# clock gate, is followed through that pin alone, so the search never
# strays into an enable's logic.
proc clock_roots {iterm clocks} {
    set roots {}
    set pending [list [$iterm getNet]]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clocks} {
                lappend roots [$bterm getName]
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend pending [$clock_pin getNet]
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $roots]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin drives nothing yet.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# Removes a tie, or a buffer from a tie, that drove a port.
proc remove_constant_driver {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
        set source [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        set loads [llength [$source getITerms]]
        if {$loads == 1} {
            set tie [[lindex [$source getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $source
        }
    } else {
        utl::error FLW 942 "[$inst getName] drives a scan output."
    }
}

# Buffer between a test port and its logic, placed at the port's pin.
# buffer_ports leaves these ports alone because the functional constraints
# hold them constant. The port keeps its own net and the logic moves to a
# new one, so that no net inside keeps the port's name.
proc buffer_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set outer [$port getNet]
    set label [string map {[ _ ] ""} $name]
    set inner [odb::dbNet_create $block "${label}_buffered"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${label}_port_buffer"]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Flops in a serpentine over bands of 4.32 um from north to south, so that
# consecutive flops are neighbours.
proc serpentine {insts} {
    set band [expr {round(4.32 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# SCAN FLOPS BY CLOCK DOMAIN
# Spare flops stay out of every chain, with their clock and scan pins tied
# low by the floorplan.
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set roots [clock_roots [$inst findITerm CLK] $functional_clocks]
    if {[llength $roots] != 1} {
        utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$roots'."
    }
    dict lappend domains [lindex $roots 0] $inst
}

# CHAIN ORDER
# Within a domain the flops are grouped by the clock net that reaches them,
# so a chain passes between a clock gate's branch and another only at group
# boundaries. The tree balances gated and free branches coarsely, and every
# such step is a hold risk in shift. Groups are taken from north to south,
# each in a serpentine, and the result is cut into equal chains, which start
# at their northern end near the scan pins. SDFH has only QN, so every
# stage inverts.
set chains {}
foreach {clock count} $::env(HCE_SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        utl::error FLW 941 "No scan flops on $clock."
    }
    set groups {}
    foreach inst [dict get $domains $clock] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {net members} $groups {
        set sum 0
        foreach inst $members {
            incr sum [lindex [center $inst] 1]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set flops {}
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        lappend flops {*}[serpentine [lindex $entry 1]]
    }

    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set order [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # A chain never ends on a synchronizer's first stage, whose output
        # would then reach a port unsynchronized.
        set last [lindex $order end]
        if {[string match *first_stage* [$last getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $last]
        }
        lappend chains $clock $order
    }
}

# STITCHING
set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set index 0
foreach {clock order} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN]]
    }

    # The chain end reaches scan_out through an AND with scan_mode, so the
    # port stays 0 in functional operation. The gate replaces the tie, and
    # the buffer from it, that drove the port.
    set port [$block findBTerm "scan_out\[$index\]"]
    set target [$port getNet]
    if {[llength [$target getBTerms]] > 1} {
        $port disconnect
        set target [odb::dbNet_create $block "scan_out_$index"]
        $port connect $target
    } else {
        foreach iterm [$target getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_constant_driver $iterm
            }
        }
    }

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $target
    lassign [center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    buffer_port "scan_in\[$index\]"
    buffer_port "scan_out\[$index\]"
    utl::info FLW 943 "Chain $index on $clock: [llength $order] flops."
    incr index
}

buffer_port scan_en
buffer_port scan_mode

global_connect
