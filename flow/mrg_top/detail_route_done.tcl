# Top detailed route database

# Read the constraints again on extracted parasitics, so that the port
# budgets count from the registers' mean arrival in the routed tree. With
# the reference register chosen on the placement estimate, the repair put
# 3,900 hold buffers on the input ports, against 82 endpoints that are
# under 5 ps here. The extraction goes through a SPEF file, since the
# router's timer sees no extracted wires until they are read back. Hold is
# read in shift and capture first, then the functional mode, as after the
# tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
read_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
set ::clock_tree_built 1
foreach mode {shift capture func} {
  read_sdc $::env(PROJECT_DIR)/constraints/mrg_top/$mode.sdc
}

# Repair what the extracted parasitics show, with the router's own repair
# of routed designs (tools/). The stage does not bar the excluded cells
# itself, so bar them first.
if {![info exists ::env(ROUTED_REPAIR)] || $::env(ROUTED_REPAIR) eq ""} {
  error "top route: no repair script for the routed design"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers
source $::env(ROUTED_REPAIR)

write_def $::env(RESULTS_DIR)/5_2_route.def
