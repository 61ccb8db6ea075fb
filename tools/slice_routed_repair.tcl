# Repair of the routed slice

# Repair hold and setup on extracted parasitics, then route and extract the
# changes again, in rounds. The flow's own figures left 6 ps of hold at the
# fast corner where sign-off's extraction read a miss of 0.2 ps on an input
# port, so the repair keeps 10 ps in hand.
# Setup keeps 25 ps in hand, because the slice's worst path reads 5 to 7 ps
# worse in the flat die and the die must keep 20 ps. Where more is left, the
# first round gives it back for area.
# The derivative keeps more hold in hand (ROUTED_HOLD_MARGIN, ps).
set hold_margin 10
if {[info exists ::env(ROUTED_HOLD_MARGIN)] && $::env(ROUTED_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -setup_margin 25 -recover -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
