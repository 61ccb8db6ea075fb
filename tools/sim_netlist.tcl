# Netlist for gate-level simulation

# SIM_LAYOUT names a DEF, or a database that the router wrote, and
# SIM_NETLIST the Verilog to write. Extra LEFs (a hardened block's
# abstract) may be listed in SIM_LEFS. Taps, fillers and decaps are left
# out because they have no function.
set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(SIM_LAYOUT)

# Read the layout
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  if {[info exists ::env(SIM_LEFS)]} {
    foreach lef $::env(SIM_LEFS) {
      read_lef $lef
    }
  }
  read_def $layout
}

# Write the netlist without physical cells
set block [ord::get_db_block]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SIM_NETLIST)
puts "Simulation netlist: [$block getName], [llength [$block getInsts]] instances in the layout, netlist in $::env(SIM_NETLIST)"
