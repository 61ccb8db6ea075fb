# Slice global placement database

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
