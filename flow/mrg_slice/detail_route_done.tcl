# Slice detailed route database

# Repair what the extracted parasitics show, with the router's own repair
# of routed designs (tools/). The stage does not bar the excluded cells
# itself, so bar them first.
if {![info exists ::env(ROUTED_REPAIR)] || $::env(ROUTED_REPAIR) eq ""} {
  error "slice route: no repair script for the routed design"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers
source $::env(ROUTED_REPAIR)

write_def $::env(RESULTS_DIR)/5_2_route.def
