# Top global route reports

source $::env(PROJECT_DIR)/flow/stage_report.tcl
source $::env(PROJECT_DIR)/flow/mrg_top/clock_report.tcl
top_stage_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
