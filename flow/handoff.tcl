# HAND-OFF VIEWS
# One session writes the views of one corner, so that a timing model never
# carries delays read for another corner. The slow session also writes the
# abstract and the netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]
set out $::env(HCE_HANDOFF_DIR)

read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HCE_ROOT)/constraints/hce_func.sdc
set_propagated_clock [all_clocks]

# The model counts clock latency from the block's clock pins, so that the
# parent adds its own source latency once.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hce_func_$corner -scene $corner $out/hce_func_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/hce.lef
    write_verilog $out/hce.v
}
