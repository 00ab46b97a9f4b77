# DETAILED ROUTE OF CHANGED NETS
# The router's first three passes leave every net that still has its
# wires. A pin without access (DRT-1231) stops it, on run 11's block at a
# net that had not been touched. The pin is named only in the log.

# One detailed route. Returns the net of the pin that stopped it with
# DRT-1231, after removing that net's wires, or an empty string once every
# net is routed.
proc route_once {drc_report} {
    set block [ord::get_db_block]
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
        -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
    if {!$failed} {
        if {![design_is_routed]} {
            error "the design has unrouted nets"
        }
        return ""
    }
    set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set log [read $channel]
    close $channel
    set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $found]} {
        error "detailed route failed: $message"
    }
    set pin_name [lindex $found end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is not a connected pin"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "DRT-1231 at $pin_name, net [$net getName] loses its wires"
    return [$net getName]
}

# The route is run again in the same session, three times at most, each
# time without the wires of the net that stopped it. Returns the nets so
# rerouted.
proc route_changed_nets {drc_report} {
    set pinless {}
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set net [route_once $drc_report]
        if {$net eq ""} {
            return $pinless
        }
        lappend pinless $net
    }
    error "detailed route stopped on DRT-1231 four times: $pinless"
}
