# SHIFT-MODE HOLD REPAIR
# The flow times the functional mode only. In shift every clock mux passes
# clk_scan, so the three trees meet on one clock: paths between domains,
# which are synchronized crossings in functional operation and carry no
# hold check there, and the ports against clk_scan then need hold of their
# own. This step reads the clock-tree database with the shift constraints
# in a session of its own, repairs hold there with a margin for routing,
# and writes the database that global routing reads. Setup in shift has a
# 10 ns period and is only reported. Functional timing is repaired again
# at global route.
#
# Environment: HCE_SHIFT_IN and HCE_SHIFT_OUT (database file names in the
# results folder), HCE_SHIFT_SDC, HCE_SHIFT_HOLD_MARGIN (ps).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HCE_SHIFT_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
# The clock wires are estimated as the tree stage estimated them.
set_wire_rc -clock -layer M5

# The constraints are read after the estimate, so that the port budgets'
# reference register is picked from the arrivals that the repair times
# with. The session loads the fast corner alone, as signoff's hold check
# does: with both corners loaded the clk_scan reference was 13.8 ps earlier
# at FF than signoff's, and run 12 took 608 shift hold buffers.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::scan_enable_at_flops 1
read_sdc $::env(HCE_SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

report_checks -path_delay min -group_path_count 5 -format end
report_tns -min
report_worst_slack -min
report_worst_slack -max

repair_timing -hold -hold_margin $::env(HCE_SHIFT_HOLD_MARGIN) -verbose

# The hold buffers are checked against the electrical limits here, since
# no later repair in this mode looks at the nets that they drive.
repair_design -slew_margin 2 -cap_margin 2 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 5 -format end
report_tns -min
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/$::env(HCE_SHIFT_OUT)
