# MACRO CLOCK TRIM
# The skew schedule hangs each context macro's clock pins on the tree by
# the placement estimate, to within 5 ps. On run 15 the routed TX macros
# then came out 30 ps apart, against 7 ps in that estimate, the farthest
# off where the wire from the tap is over 80 um long. The global routes
# put all but one of the 16 macros within 5 ps of their routed arrival (the
# last within 10 ps). Each macro that is more than 3 ps off its target on
# the global routes is therefore trimmed here, by the size of its leaf
# buffer and delay stages, and one still early by a delay stage of the best
# size in front of its leaf.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
# A BUFx8 leaf reached 72 ps of slew at SS at the macro clock pins on run
# 15's global routes, about 55 ps at TT against signoff's 60 ps, so the
# smallest leaf is a BUFx10 (59 ps at SS).
set trim_leaf_masters {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trim_stage_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set trim_delay_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trim_tolerance_ps 3.0

# The arrivals are read from the search, which a change leaves stale until
# timing is updated.
proc trim_group_arrival {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk_core slow]} {
            error "clock trim: no clk_core arrival at [get_full_name $pin]"
        }
        set total [expr {$total + [dict get $times clk_core slow] * 1e12}]
    }
    return [expr {$total / [llength $pins]}]
}

proc trim_register_mean {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    return [expr {[dict get $means slow] * 1e12}]
}

proc trim_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock trim: no master $name"
    }
    return $master
}

# A delay stage between the leaf and its tap, placed beside the leaf.
proc trim_insert_stage {leaf master} {
    set block [ord::get_db_block]
    set input [$leaf findITerm A]
    set tap_net [$input getNet]
    set stage [odb::dbInst_create $block $master "[$leaf getName]_trim"]
    set net [odb::dbNet_create $block "[$leaf getName]_trim_out"]
    $net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $tap_net
    [$stage findITerm Y] connect $net
    $input connect $net
    lassign [$leaf getLocation] x y
    $stage setLocation [expr {max(0, $x - [$master getWidth])}] $y
    $stage setPlacementStatus PLACED
    return $stage
}

proc trim_remove_stage {leaf stage} {
    set input [$leaf findITerm A]
    set net [$input getNet]
    set tap_net [[$stage findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $input connect $tap_net
}

# Each trial of a new cell is routed globally, so that its nets are timed
# with wires.
proc trim_stage_arrival {leaf master pins} {
    global_route -start_incremental
    set stage [trim_insert_stage $leaf $master]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrival [trim_group_arrival $pins]
    global_route -start_incremental
    trim_remove_stage $leaf $stage
    global_route -end_incremental
    estimate_parasitics -global_routing
    return $arrival
}

# SCHEDULED GROUPS
# A macro's leaf buffer is named after its schedule group, and its delay
# stages after the leaf's index.
set offsets {}
set channel [open $::env(HCE_SKEW_SCHEDULE)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name offset
    dict set offsets $name $offset
}
close $channel

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set mean [trim_register_mean]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_leaf_(\d+)$} [$inst getName] -> name index] || ![dict exists $offsets $name]} {
        continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set stages {}
    foreach stage [$block getInsts] {
        if {[string match "${name}_delay_${index}_*" [$stage getName]]} {
            lappend stages $stage
        }
    }
    lappend groups [list $name $inst $stages $pins [expr {$mean - [dict get $offsets $name]}]]
}
if {![llength $groups]} {
    error "clock trim: no scheduled macro leaf buffers found"
}
puts [format "clock trim: %d macro groups, register mean %.1f ps on the global routes" [llength $groups] $mean]

# TRIALS
# A resize invalidates the estimate of the nets around it, and inside an
# incremental global route those are then timed without wires, so a resize
# is tried outside it, with every net estimated again. The chosen changes
# are made once more inside an incremental route at the end, which
# legalizes and routes them.
set resized {}
set inserted {}
foreach group $groups {
    lassign $group name leaf stages pins target
    set arrival [trim_group_arrival $pins]
    set start $arrival
    if {abs($arrival - $target) > $trim_tolerance_ps} {
        foreach inst [concat [list $leaf] $stages] {
            set masters [expr {$inst eq $leaf ? $trim_leaf_masters : $trim_stage_masters}]
            set original [$inst getMaster]
            set best $original
            foreach master_name $masters {
                if {[trim_master $master_name] eq $original} {
                    continue
                }
                $inst swapMaster [trim_master $master_name]
                estimate_parasitics -global_routing
                set trial [trim_group_arrival $pins]
                if {abs($trial - $target) < abs($arrival - $target) - 0.5} {
                    set best [$inst getMaster]
                    set arrival $trial
                }
            }
            $inst swapMaster $best
            if {$best ne $original} {
                dict set resized [$inst getName] [list $original $best]
            }
        }
        estimate_parasitics -global_routing
    }
    if {$arrival < $target - $trim_tolerance_ps} {
        set best ""
        foreach master_name $trim_delay_masters {
            set trial [trim_stage_arrival $leaf [trim_master $master_name] $pins]
            if {abs($trial - $target) < abs($arrival - $target) - 0.5} {
                set best $master_name
                set arrival $trial
            }
        }
        if {$best ne ""} {
            dict set inserted [$leaf getName] $best
        }
    }
    puts [format "clock trim: %s arrival %.1f ps, trimmed %.1f ps, target %.1f ps" \
        [$leaf getName] $start $arrival $target]
}

dict for {name masters} $resized {
    [$block findInst $name] swapMaster [lindex $masters 0]
}
global_route -start_incremental
dict for {name masters} $resized {
    [$block findInst $name] swapMaster [lindex $masters 1]
    puts "clock trim: $name from [[lindex $masters 0] getName] to [[lindex $masters 1] getName]"
}
dict for {name master} $inserted {
    trim_insert_stage [$block findInst $name] [trim_master $master]
    puts "clock trim: $master ahead of $name"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_trim.rpt

# RESULT ON THE NEW ROUTES
estimate_parasitics -global_routing
set mean [trim_register_mean]
puts [format "clock trim: %d cells resized, %d stages added, register mean %.1f ps" \
    [dict size $resized] [dict size $inserted] $mean]
foreach group $groups {
    lassign $group name leaf stages pins target
    set arrival [trim_group_arrival $pins]
    puts [format "clock trim: %s arrival %.1f ps, %.1f ps from the register mean (offset %s ps)" \
        [$leaf getName] $arrival [expr {$arrival - $mean}] [dict get $offsets $name]]
}
