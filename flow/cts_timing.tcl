# SKEW SCHEDULE
# The tree as built is saved first, so the schedule can be tried again
# without rebuilding it.
write_db $::env(RESULTS_DIR)/4_0_tree.odb
source $::env(HCE_ROOT)/flow/clock_schedule.tcl
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# with clock_tree_built set. They are read after the estimate, so that the
# reference register is picked from the arrivals that the repair times
# with. SDC_FILE is cleared by this stage, so the file comes from HCE_SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HCE_SDC)

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
