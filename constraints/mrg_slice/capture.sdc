# Merge slice, scan capture

set clk_period 1000

# Functional paths captured under test mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
