# Merge block top, functional mode

set clk_period 1000

# Scan and test logic idle
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
