# Repair of the slice ECO's routed design

# Repair setup and hold on extracted parasitics with the router's repair of
# routed designs, on the ECO's own cells: the start cells are locked and
# untouchable. Late long nets are not moved to other layers, since that
# would reroute start nets, and no cell or clock moves. Every gain counts,
# since the misses left after the first rounds are a few picoseconds.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -setup_margin 5 -hold_margin 10 -skip_layers -all_gains -more_rounds -extract_args $extract_args \
  -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves}
