# Slice global placement database

# Spread the spare cells
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
place_spare_cells 20.0 20.0

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
