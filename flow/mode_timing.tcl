# Placed timing of one mode

# MODE_DB is the database, MODE_LIBS the slow corner's Liberty files and
# MODE_SDC the mode's constraints.
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_DB)
read_sdc $::env(MODE_SDC)

# Estimate wires from the placement, on the flow's layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode timing: $::env(MODE_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
