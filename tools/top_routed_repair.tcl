# Repair of the routed top

# Repair hold and setup on extracted parasitics at both corners, then route
# and extract the changes again, in rounds. Before routing the estimate
# left the taps' registers balanced within 6 ps; extraction puts them up to
# 25 ps apart, which the short paths from the input ports feel.
# The derivative keeps more hold in hand (ROUTED_HOLD_MARGIN, ps): with 5 ps
# its flat die read 2.9 ps on a scan input at the fast corner.
set hold_margin 5
if {[info exists ::env(ROUTED_HOLD_MARGIN)] && $::env(ROUTED_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
