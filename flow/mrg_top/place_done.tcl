# Top placement reports

write_def $::env(RESULTS_DIR)/3_place.def

# Setup at the slow corner, with the worst paths
set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
puts "Placed timing at the slow corner, in $report:"
report_wns -max -digits 1
report_tns -max -digits 1
