# Slice scan chains

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
