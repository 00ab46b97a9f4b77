# HAND-OFF VIEWS
# One session writes the timing model of one mode at one corner, so that a
# model never carries delays read for another corner. The functional
# session at the slow corner also writes the abstract and the netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]
set mode $::env(HCE_MODE)
set out $::env(HCE_HANDOFF_DIR)

read_spef $::env(RESULTS_DIR)/6_final.spef
# Shift holds the scan flops' SE pins rather than scan_en, so the registers
# behind the clock gates are timed in the model too.
set ::scan_enable_at_flops 1
read_sdc $::env(HCE_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model counts clock latency from the block's clock pins, so that the
# parent adds its own source latency once.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hce_${mode}_$corner -scene $corner $out/hce_${mode}_$corner.lib

# REFERENCE ARRIVALS
# The budgets count from the register that the hand-off SDC names for each
# clock. Its arrival is measured here with the clock ports undriven, as the
# model sees them.
report_worst_slack -max
set handle [open $::env(HCE_SDC_REFERENCES)]
set references [split [string trim [read $handle]] "\n"]
close $handle
set rows [open $::env(HCE_REFERENCE_OUT) w]
foreach reference $references {
    lassign $reference clock name
    set pins [get_pins [string map {[ {\[} ] {\]}} $name]]
    if {[llength $pins] != 1} { error "[llength $pins] pins match $name" }
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    set arrival {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> found] && $found eq $clock} {
                dict lappend arrival $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![dict exists $arrival min] || ![dict exists $arrival max]} {
        error "$clock reaches $name without a rising arrival"
    }
    puts $rows [format "%s,%s,%s,%s,%.2f,%.2f" $mode $corner $clock $name \
        [tcl::mathfunc::min {*}[dict get $arrival min]] [tcl::mathfunc::max {*}[dict get $arrival max]]]
}
close $rows

if {$mode ne "func" || $corner ne "slow"} {
    exit 0
}

# ABSTRACT
# write_abstract_lef gives only the bterm's M9 supply shapes, and its
# obstructions cover M8 and M9 as well. The supply pins are taken from
# the M8 and M9 straps instead, and the obstructions are kept to the signal
# layers, so that the parent's grid can reach both supply layers.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set raw $::env(RESULTS_DIR)/7_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
write_verilog $out/hce.v

set handle [open $raw]
set lef [read $handle]
close $handle
set lef [regsub -all {\n  OBS\n.*?\n  END\n} $lef "\n"]
foreach name {VDD VSS} {
    set lef [regsub "\n  PIN $name\n.*?\n  END $name\n" $lef "\n"]
}

set supplies ""
foreach {name use} {VDD POWER VSS GROUND} {
    append supplies "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer {M8 M9} {
        append supplies "      LAYER $layer ;\n"
        set count 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                append supplies [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
                    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
                incr count
            }
        }
        if {!$count} { error "$name has no strap on $layer" }
    }
    append supplies "    END\n  END $name\n"
}

set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top} continue
    append obstructions "    LAYER [$layer getName] ;\n     RECT  $outline ;\n"
}
append obstructions "  END\n"

if {![regsub "\nEND hce\n" $lef "\n${supplies}${obstructions}END hce\n" lef]} {
    error "$raw has no END hce"
}
set handle [open $out/hce.lef w]
puts -nonewline $handle $lef
close $handle
