# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 60 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
}

# TEST PORTS
# Shift holds scan_mode at 1, so every clock mux passes clk_scan to every
# flop and the reset synchronizers hold their domains out of reset. The
# functional clock ports then reach no register and are timed as data ports.
set_case_analysis 1 [get_ports scan_mode]

# scan_en at 1 selects SI on every scan flop and opens every clock gate.
# OpenROAD passes no clock edge through a clock gate whose SE pin is held
# at 1, so the flow's sessions set ::scan_enable_at_flops and hold the scan
# flops' SE pins instead. Every register is then clocked when the port
# budgets below pick their reference register, as in signoff. With the
# case on the port, the ECO picked a register 16.7 ps earlier than
# signoff's and read shift hold at SS 16.7 ps worse (run 15).
if {[info exists ::scan_enable_at_flops] && $::scan_enable_at_flops} {
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The context macro has only a typical view, so it carries twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
