# Merge block top, MBIST

set clk_period 1000

# MBIST runs with scan idle and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
