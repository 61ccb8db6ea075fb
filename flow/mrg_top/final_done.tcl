# Top final reports

# Read the extracted parasitics into each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off.
source $::env(PROJECT_DIR)/flow/stage_report.tcl
source $::env(PROJECT_DIR)/flow/mrg_top/clock_report.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_stage_report 6_final
