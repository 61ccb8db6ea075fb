# Merge slice, scan shift

set clk_period 10000

# Scan chains shifting, and the change of scan_en between the last shift
# edge and the launch edge of each capture pattern. scan_en is left free, so
# that its paths to the scan flops' SE pins and the clock gates' test
# enables are timed against its budget, half the shift period, with the
# shift paths (scan_en high) and the functional paths (scan_en low) at the
# shift period.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
