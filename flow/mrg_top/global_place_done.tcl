# Top global placement

source $::env(PROJECT_DIR)/flow/mrg_top/scan_chains.tcl

# Drop the register regions. Detailed placement would keep every other cell
# out of them, the logic beside their own registers too.
foreach region [[ord::get_db_block] getRegions] {
  puts "top placement: region [$region getName] released with [llength [$region getRegionInsts]] instances"
  odb::dbRegion_destroy $region
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
