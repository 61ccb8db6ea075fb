# Placed netlist for the equivalence check

# EQUIV_DEF names the placed DEF and EQUIV_NETLIST the Verilog to write.
# The scan outputs are taken off this copy because the reference has none,
# and taps and fillers are left out because they have no function.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(EQUIV_DEF)

# Remove the scan output ports
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "Equivalence netlist: no scan_out ports in $::env(EQUIV_DEF)"
}
puts "Equivalence netlist: $removed scan_out ports removed"

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "Equivalence netlist: [llength [$block getInsts]] instances in the database, netlist in $::env(EQUIV_NETLIST)"
