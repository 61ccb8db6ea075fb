# Repair of the slice ECO's routed design

# Repair setup and hold on extracted parasitics with the router's repair of
# routed designs, on the ECO's own cells: the start cells are locked and
# untouchable by then. Late long nets are not moved to other layers, since
# that would reroute start nets, and no cell or clock moves.
repair_routed_timing -setup_margin 5 -hold_margin 10 -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves}
