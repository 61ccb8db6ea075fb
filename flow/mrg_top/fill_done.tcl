# Top filled database

write_def $::env(RESULTS_DIR)/5_route.def
