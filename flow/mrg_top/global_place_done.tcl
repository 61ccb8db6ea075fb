# Top global placement

source $::env(PROJECT_DIR)/flow/mrg_top/scan_chains.tcl

# Drop the register regions. Detailed placement would keep every other cell
# out of them, the logic beside their own registers too.
foreach region [[ord::get_db_block] getRegions] {
  puts "top placement: region [$region getName] released with [llength [$region getRegionInsts]] instances"
  odb::dbRegion_destroy $region
}
# Buffer every port here, after the timed placement, and keep the buffers.
# Buffered before it, as the flow does, the timed placement split the
# loads of trst_n and left a TAP register on the bare port. The buffers are
# RVT: the tool's own choice was SLVT, and the top's 7,483 port buffers,
# kept as they are, made 28% of its cells SLVT.
buffer_ports -buffer_cell BUFx3_ASAP7_75t_R
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
keep_port_buffers

# Spread the spare cells over the spine and the west column. At 19.33 um
# (a third of the spine) three grid lines cross the spine, and the 48 um
# columns start inside the west column, so both get groups.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
place_spare_cells 48.0 19.33

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
