# ECO ON THE FINAL DATABASE
# The reset inputs' rise gets a hold check (the patched functional
# constraints), and TX bank 2's clock loses its trim buffer. Hold is
# repaired at the fast corner under the patched constraints, with the wires
# of the final database extracted, and the changed nets are left without
# wires for the route session (flow/eco.tcl, step route).
#
# Environment: HCE_FINAL_ECO_IN and HCE_FINAL_ECO_SPEF (the final database
# and its extraction), HCE_FINAL_ECO_SDC (patched functional constraints),
# HCE_FINAL_ECO_OUT (database written into the results folder),
# HCE_ECO_GUARD (nets kept from hold repair), HCE_ECO_HOLD_MARGIN (ps),
# CORNERS (fast).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HCE_FINAL_ECO_IN)
set block [ord::get_db_block]
if {$::env(CORNERS) ne "fast"} {
    error "final ECO: hold is repaired at the fast corner alone, not at '$::env(CORNERS)'"
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(HCE_ROOT)/flow/final.tcl
set_wire_rc -clock -layer M5

proc report_resets {label} {
    puts "final ECO: $label"
    foreach port {rst_core_n rst_hst_n rst_fab_n} {
        report_checks -from [get_ports $port] -path_delay min -format end -group_path_count 3 -digits 2
    }
    report_worst_slack -min -digits 2
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# BANK 2 CLOCK
# The trim buffer that the global-route stage put in front of TX bank 2's
# leaf buffer clocked the bank 15.6 ps after its scheduled arrival at SS in
# run 20. The leaf buffer is driven from the trim buffer's own input net.
set trim [$block findInst tx_context_macros_leaf_18_trim]
set leaf [$block findInst tx_context_macros_leaf_18]
if {$trim eq "NULL" || $leaf eq "NULL"} {
    error "final ECO: tx_context_macros_leaf_18 or its trim buffer is missing"
}
set source_net [[$trim findITerm A] getNet]
set trim_net [[$trim findITerm Y] getNet]
if {[[$leaf findITerm A] getNet] ne $trim_net || [llength [$trim_net getITerms]] != 2} {
    error "final ECO: [$trim_net getName] does not run from the trim buffer to the leaf buffer alone"
}
[$leaf findITerm A] disconnect
[$trim findITerm A] disconnect
[$trim findITerm Y] disconnect
odb::dbInst_destroy $trim
odb::dbNet_destroy $trim_net
[$leaf findITerm A] connect $source_net
puts "final ECO: [$leaf getName] now on [$source_net getName]"

# PARASITICS AND CONSTRAINTS
# Changed nets are timed with their placement estimate, every other net
# with its extracted wires. They are loaded after the netlist edit, since
# the resizer stopped with EST-0104 on parasitics read before it. The
# constraints follow the parasitics, since the port budgets take their
# reference register from the clock arrivals.
estimate_parasitics -placement
read_spef $::env(HCE_FINAL_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HCE_FINAL_ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

report_resets "before the hold repair"

# HOLD REPAIR
# Nets with little setup slack at SS, as the routed block's ECO listed
# them, are kept from repair.
set guarded {}
set channel [open $::env(HCE_ECO_GUARD)]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend guarded $net
    }
}
close $channel
repair_timing -hold -verbose -hold_margin $::env(HCE_ECO_HOLD_MARGIN)
foreach net $guarded {
    $net setDoNotTouch 0
}

# Only new cells move, and no kept cell may change.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        error "final ECO: the repair resized $name"
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
}
puts "final ECO: [llength $changed] nets to route: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final_eco.rpt

report_resets "after the repair, with the changed nets estimated"
write_db $::env(RESULTS_DIR)/$::env(HCE_FINAL_ECO_OUT)
