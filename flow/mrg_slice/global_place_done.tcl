# Slice global placement database

# Buffer every port here, after the timed placement, and keep the buffers.
# Buffered before it, as the flow does, the timed placement rebuilt one
# port's buffer into an inverter that the later repairs folded into logic,
# which left link_rd_rsp_data[81] on an AO22 with no buffer.
buffer_ports -buffer_cell BUFx3_ASAP7_75t_SL
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers

# Spread the spare cells. A group every 14 um gives about 1% of the routed
# cell area (44 groups at 20 um gave 0.4%).
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
place_spare_cells 14.0 14.0

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
