source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set failures {}

# CONSTRAINTS AS WRITTEN
# The flow carries the constraints forward in its own rewritten copy, so
# the file itself is read here. A query in it that matches nothing is an
# error rather than the usual warning.
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [format {
        set found [checked_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $query]
}
if {[catch {read_sdc $::env(HCE_SDC)} message]} {
    lappend failures "constraints: $message"
}
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}

# UNCONSTRAINED ENDPOINTS
# Spare flops have their clocks tied low, so their clock pins are the only
# unclocked register pins allowed. Every other line is a finding.
check_setup -verbose > $reports/place_check_setup.rpt
set channel [open $reports/place_check_setup.rpt]
set findings {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [regexp {unclocked register/latch pins\.$} $line]
        || [regexp {^\s*spare_\d+_flop_\d+/CLK$} $line]} {
        continue
    }
    lappend findings $line
}
close $channel
if {[llength $findings]} {
    lappend failures "check_setup: [llength $findings] findings, see $reports/place_check_setup.rpt"
}

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# PLACEMENT
set violations [check_placement -verbose -report_file_name $reports/place_violations.rpt]
if {$violations > 0} {
    lappend failures "check_placement: $violations violations"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# CELLS
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob -- $name {
        fakeregfile* { set class macro }
        SDF* - DFF* { set class flop }
        ICG* { set class clock_gate }
        BUF* - INV* - HB* { set class buffer }
        TAPCELL* { set class tap }
        TIE* { set class tie }
        default { set class logic }
    }
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [open $reports/place_cells.rpt w]
puts $summary [format "%-12s %8s %12s" class cells area_um2]
dict for {class count} $counts {
    puts $summary [format "%-12s %8d %12.1f" $class $count [dict get $areas $class]]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {[tcl::mathop::+ {*}[dict values $areas]]}]
puts $summary [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100 * $used / $core_area}]]
close $summary

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {fanout cap slew} \
    > $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -scenes slow -format end \
    > $reports/place_endpoints.rpt

# Logic depth of the worst paths, in cells between the launching register
# or port and the capturing one. A path lists its pins from the endpoint
# back, and its clock network follows the launching register's clock pin.
set depths [open $reports/place_depth.rpt w]
puts $depths [format "%10s %6s  %s" slack_ps cells path]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack -scenes slow] {
    set cells 0
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[$pin is_top_level_port]} {
            break
        }
        if {[get_property $pin is_register_clock]} {
            incr cells -1
            break
        }
        if {[get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    puts $depths [format "%10s %6d  %s -> %s" [sta::format_time [$path_end slack] 1] \
        $cells $start [get_full_name [$path_end pin]]]
}
close $depths

utl::info FLW 950 "Placed WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps at the slow corner."

# VERDICT
set verdict [open $reports/place_checks.rpt w]
foreach failure $failures {
    puts $verdict $failure
    utl::warn FLW 951 $failure
}
close $verdict
if {[llength $failures] > 0} {
    utl::error FLW 952 "[llength $failures] placement checks failed."
}
utl::info FLW 953 "Placement checks passed."
