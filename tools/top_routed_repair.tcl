# Repair of the routed top

# Repair hold and setup on extracted parasitics at both corners, then route
# and extract the changes again, in rounds. Before routing the estimate
# left the taps' registers balanced within 6 ps; extraction puts them up to
# 25 ps apart, which the short paths from the input ports feel.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
