# DETAILED ROUTE OF CHANGED NETS
# The router's first three passes leave every net that still has its
# wires. A pin without access (DRT-1231) stops it, on run 11's block at a
# net that had not been touched: that pin's net loses its wires and the
# route is run again, three times at most. The pin is named only in the
# log. Returns the nets so rerouted.
proc route_changed_nets {drc_report} {
    set block [ord::get_db_block]
    set pinless {}
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
            -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
        if {!$failed} {
            break
        }
        set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
        set log [read $channel]
        close $channel
        set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$attempt == 4 || ![llength $found]} {
            error "detailed route failed: $message"
        }
        set pin_name [lindex $found end]
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $pin_name, which is not a connected pin"
        }
        set net [$iterm getNet]
        lappend pinless [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "DRT-1231 at $pin_name, net [$net getName] loses its wires"
    }
    if {![design_is_routed]} {
        error "the design has unrouted nets"
    }
    return $pinless
}
