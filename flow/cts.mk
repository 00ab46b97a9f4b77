# CLOCK TREE
# Timing repair after the tree runs in the hook, once the constraints have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HCE_ROOT)/flow/cts_timing.tcl
export HOLD_SLACK_MARGIN      = 10
