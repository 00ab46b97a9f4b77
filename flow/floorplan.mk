# OUTLINE AND PINS
export HCE_UTILIZATION    = 52
export HCE_ASPECT         = 1.3
export HCE_MARGIN         = 2.16
export PRE_FLOORPLAN_TCL  = $(HCE_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL      = $(HCE_ROOT)/flow/pins.tcl

# SCAN FLOPS
export POST_FLOORPLAN_TCL = $(HCE_ROOT)/flow/scan_swap.tcl

# MACROS
export HCE_MACRO_CHANNEL   = 8.0
export HCE_MACRO_GAP       = 10.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACEMENT_TCL = $(HCE_ROOT)/flow/macros.tcl

# POWER GRID
export PDN_TCL = $(HCE_ROOT)/flow/pdn.tcl

# SPARE CELLS
# The islands are fixed once the taps stand, and global placement puts
# the logic around them.
export HCE_SPARE_COLUMNS = 9
export HCE_SPARE_ROWS    = 5
export HCE_SPARE_STRIP   = 6.48
export HCE_SPARE_REACH   = 30
export POST_PDN_TCL      = $(HCE_ROOT)/flow/spares.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
