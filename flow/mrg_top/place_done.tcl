# Top placement repair and reports

# Repair setup on the placed wires, then legalize. The flow repairs only
# slew, load and wire length here, which left long spine and port wires on
# the smallest buffers. The repair runs under the functional constraints,
# because in the flow's own file the slices' scan outputs miss by about
# 490 ps at speed, and the repair then gave up on the other paths too. This
# session has not yet set the flow's cell exclusions.
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(PROJECT_DIR)/constraints/mrg_top/func.sdc
estimate_parasitics -placement
report_wns -max -digits 1
report_tns -max -digits 1
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement

# Keep the port buffers through the later repairs
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers

write_def $::env(RESULTS_DIR)/3_place.def

# Setup at the slow corner in the functional mode, with the worst paths
set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
puts "Placed timing at the slow corner in the functional mode, in $report:"
report_wns -max -digits 1
report_tns -max -digits 1
