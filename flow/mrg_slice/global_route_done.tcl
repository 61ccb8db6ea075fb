# Slice global route reports

source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
