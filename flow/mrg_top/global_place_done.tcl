# Top global placement

source $::env(PROJECT_DIR)/flow/mrg_top/scan_chains.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
