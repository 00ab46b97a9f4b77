# Cells that placement and repair add take their supplies from the rules
# that the power grid stage stored.
global_connect
