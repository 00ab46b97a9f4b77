# GLOBAL ROUTE
# Signals stay on M2 to M7, as the floorplan sets. The global router's
# congestion report is kept for the layout review.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The context macros' clock leaves are sized again on the global routes.
export POST_GLOBAL_ROUTE_TCL = $(HCE_ROOT)/flow/clock_trim.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(HCE_ROOT)/flow/final.tcl

# TIMING ECO
# Margins (ps) for the repair on the routed database (flow/eco.tcl). The
# block must keep 5 ps at signoff. In run 08 the full route after the
# repair took 4.1 ps of setup at SS (+5.08 to +1.0), and a changed net is
# timed with its placement estimate until it is routed, so setup is
# repaired to 15 ps.
export HCE_ECO_SETUP_MARGIN = 15
export HCE_ECO_HOLD_MARGIN  = 10

# The hold sessions leave alone every net with less than this setup slack
# (ps) in functional operation at SS. Their hold buffer, BUFx2, adds about
# 13 ps at FF and 26 to 37 ps at SS, so a guarded net keeps the setup
# margin. On run 11's routed block 50 ps guarded 1,603 nets and both hold
# sessions still reached +10 ps.
export HCE_ECO_GUARD_SLACK  = 50
