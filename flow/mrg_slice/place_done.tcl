# Slice placement reports and checks

# Keep the port buffers through the later repairs
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers

write_def $::env(RESULTS_DIR)/3_place.def

# Setup at the slow corner, with the worst paths
set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
puts "Placed timing at the slow corner, in $report:"
report_worst_slack -max -digits 1
report_tns -max -digits 1

source $::env(PROJECT_DIR)/flow/check_place.tcl
