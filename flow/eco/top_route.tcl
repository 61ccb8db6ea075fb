# Top ECO: routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_0_start.sdc
set block [ord::get_db_block]

# Layers and capacity as in the flow's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}

# Route globally, then again only the nets whose wires no longer fit their pins
global_route -start_incremental
set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Top ECO: removed the wires of $destroyed changed nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(RESULTS_DIR)/eco_2_grt.odb

# Route in detail what has no wires
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
proc route_in_detail {iterations} {
  file delete -force $::drc_report
  detailed_route -output_drc $::drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $iterations -verbose 1
}
route_in_detail 24

# Where the router leaves faults, route the nets that meet there again from
# their guides, up to five times. The router's own passes stall on the last
# few faults, which a fresh route of the nets involved clears.
proc faulty_nets {} {
  set nets {}
  if {![file exists $::drc_report]} {
    return {}
  }
  set file [open $::drc_report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

for {set round 1} {$round <= 5} {incr round} {
  set names [faulty_nets]
  if {![llength $names]} {
    break
  }
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Top ECO: round $round routes again $destroyed nets that meet at router faults"
  route_in_detail 64
}
set faults [llength [faulty_nets]]
puts "Top ECO: router faults left on $faults nets"
write_db $::env(RESULTS_DIR)/eco_3_route.odb
if {$faults} {
  error "Top ECO: the router left faults on $faults nets, see $::drc_report"
}

# The new cells' paths on extracted wires, at both corners. No repair
# follows: a miss here stops the stage.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set new_pins [get_pins -quiet eco_cell_*/Y]
if {![llength $new_pins]} {
  error "Top ECO: no output pin of a new cell"
}
foreach check {max min} {
  report_checks -path_delay $check -through $new_pins -format full_clock_expanded -fields {slew cap fanout}
  set path [lindex [find_timing_paths -path_delay $check -through $new_pins -sort_by_slack] 0]
  if {$path eq ""} {
    error "Top ECO: no $check path through the new cells"
  }
  set slack [get_property $path slack]
  puts "Top ECO: worst $check slack through the new cells [format %.1f $slack] ps"
  if {$slack < 0} {
    error "Top ECO: the new cells' paths miss $check timing by [format %.1f [expr {-$slack}]] ps"
  }
}

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Top ECO: wrote 5_route.odb"
