# GLOBAL PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN CHAINS
export POST_GLOBAL_PLACE_TCL = $(HCE_ROOT)/flow/scan_stitch.tcl
export HCE_SCAN_CHAINS       = clk_core 13 clk_hst 2 clk_fab 1
export PRE_RESIZE_TCL        = $(HCE_ROOT)/flow/scan_enable.tcl

# SUPPLIES
export POST_DETAIL_PLACE_TCL = $(HCE_ROOT)/flow/supplies.tcl
