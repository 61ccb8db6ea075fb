# Merge block top, functional mode

set clk_period 1000

# Scan and test logic idle
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan outputs
# The chains' last flops drive scan_out from the slices across the die, and
# the tester strobes scan_out only while shifting, in shift mode. At speed
# the pins carry no data that anything samples, so their paths are not timed.
set_false_path -to [get_ports scan_out*]

# Scan paths into the slices
# With scan_en low every scan flop takes its functional input, so nothing
# that enters a slice's scan_in is captured at speed. These paths are timed
# in shift mode. The slice's equivalence check holds scan_en low and leaves
# scan_in free, which proves that scan_in reaches no functional output or
# register.
set_false_path -to [get_pins u_slice_*/scan_in*]

# The paths from a slice's scan_out to its lockup latch stay timed at speed.
# The slice's timing model starts them at its clock pin, so a false path
# from scan_out would match no start point, and they meet the clk period
# without one.
