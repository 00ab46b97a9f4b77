source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AT THE SLOW CORNER
if {$::env(CORNERS) ne "slow"} {
    error "handoff_sdc.tcl evaluates the port delays at the slow corner only, not at $::env(CORNERS)"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::scan_enable_at_flops 1

set mode $::env(HCE_MODE)
set source_sdc $::env(HCE_SOURCE_SDC)
set handoff_sdc $::env(HCE_SDC_OUT)
set slack_table $::env(HCE_SDC_SLACKS)

proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend slacks [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    return [lsort -index 0 $slacks]
}

# READ BACK
# The written SDC is read alone, and every port's worst setup and hold slack
# must equal the slack under the source constraints.
if {[info exists ::env(HCE_SDC_READ_BACK)]} {
    read_sdc $handoff_sdc
    set expected {}
    set handle [open $slack_table]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line port setup hold
        dict set expected $port [list $setup $hold]
    }
    close $handle

    set worst 0.0
    set compared 0
    foreach entry [port_slacks] {
        lassign $entry port setup hold
        if {![dict exists $expected $port]} { error "$port has no slack in $slack_table" }
        lassign [dict get $expected $port] setup_source hold_source
        foreach now [list $setup $hold] before [list $setup_source $hold_source] {
            set timed [expr {[string is double -strict $now] && abs($now) < 1e20}]
            set timed_before [expr {[string is double -strict $before] && abs($before) < 1e20}]
            if {$timed != $timed_before} {
                error "$port: slack $now under $handoff_sdc, $before under $source_sdc"
            }
            if {$timed} {
                set worst [expr {max($worst, abs($now - $before))}]
                incr compared
            }
        }
    }
    puts [format "hand-off SDC %s: %d port slacks compared, largest difference %.3f ps" $handoff_sdc $compared $worst]
    if {$worst > 0.01} { error "$handoff_sdc does not reproduce the port slacks of $source_sdc" }
    exit 0
}

# SOURCE CONSTRAINTS
read_sdc $source_sdc

# REFERENCE ARRIVALS
# Each budget counts from the clock arrival at the register that the source
# SDC chose. OpenSTA times a -max delay from that pin's late arrival and a
# -min delay from its early arrival, so both are written out, as they stand
# once the whole SDC, derates included, is in force.
set handle [open $source_sdc]
set text [string trimright [read $handle]]
close $handle

report_worst_slack -max
report_worst_slack -min

set references {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} { error "at_mean_arrival chose [llength $chosen] pins for $clock" }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set vertex [lindex [$pin vertices] 0]
    set late [dict get [::clock_arrival::edges $vertex rise max] [list $clock slow rise]]
    set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock slow rise]]
    dict set references $variable [list $clock [get_full_name $pin] \
        [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}
if {![dict size $references]} { error "$source_sdc calls at_mean_arrival nowhere" }

set handle [open $slack_table w]
foreach entry [port_slacks] { puts $handle $entry }
close $handle

# STAND-ALONE TEXT
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} continue
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        lassign [dict get $references $variable] clock pin early late
        lappend lines [format "# %s at the slow corner: early %.2f ps, late %.2f ps at %s" $clock $early $late $pin]
        continue
    }
    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.*)$} $line \
             -> command direction variable side budget ports]} {
        lassign [dict get $references $variable] clock pin early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        lappend lines [format "%s -clock %s -%s %.2f %s" $command $clock $side $delay $ports]
        continue
    }
    lappend lines $line
}
set text [join $lines "\n"]

# The figures above contain the routed clock arrival, so the clocks are
# propagated without a flag from the reading session.
set text [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
              $text "# The port delays contain the routed clock arrival.\n\\1"]

foreach pattern {at_mean_arrival mean_clock_arrival clock_tree_built {\{\*\}\$} {(?n)^\s*source }} {
    if {[regexp $pattern $text]} { error "$pattern is left in the hand-off text of $source_sdc" }
}

set handle [open $handoff_sdc w]
puts $handle "# Written by scripts/handoff_sdc.tcl from $::env(HCE_SOURCE_NAME) on the final database at the slow corner."
puts $handle $text
close $handle

# TIMING MODEL CONSTRAINTS
# write_timing_model counts a driving cell on a clock port into every arc,
# so the model is written with the clock ports undriven.
set model_text [regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]}]
if {$model_text eq $text} { error "no set_driving_cell on \[all_inputs\] in $source_sdc" }
set handle [open $::env(HCE_MODEL_SDC) w]
puts $handle $model_text
close $handle

set handle [open $::env(HCE_SDC_REFERENCES) w]
dict for {variable reference} $references {
    puts $handle [lrange $reference 0 1]
}
close $handle

puts "hand-off SDC $handoff_sdc written"
dict for {variable reference} $references {
    lassign $reference clock pin early late
    puts [format "  %s: early %.2f ps, late %.2f ps at %s" $clock $early $late $pin]
}
