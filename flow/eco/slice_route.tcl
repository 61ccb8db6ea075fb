# Slice ECO: routing of the changed nets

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
puts "Slice ECO: removed the wires of $destroyed changed nets"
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
  puts "Slice ECO: round $round routes again $destroyed nets that meet at router faults"
  route_in_detail 64
}
set faults [llength [faulty_nets]]
puts "Slice ECO: router faults left on $faults nets"
write_db $::env(RESULTS_DIR)/eco_3_route.odb
if {$faults} {
  error "Slice ECO: the router left faults on $faults nets, see $::drc_report"
}

# Repair the timing that routing moved, with the start cells locked and
# untouchable, then check that none of them changed
set start_cells {}
set file [open $::env(RESULTS_DIR)/eco_start_cells.txt]
while {[gets $file line] >= 0} {
  lassign $line name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Slice ECO: start cell $name is gone"
  }
  dict set start_cells $name [list $master $x $y [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ni {FIXED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
close $file
set ::eco_start_names [dict keys $start_cells]
set_dont_touch [get_cells $::eco_start_names]
if {![info exists ::env(ECO_ROUTED_REPAIR)] || $::env(ECO_ROUTED_REPAIR) eq ""} {
  error "Slice ECO: no repair script for the routed design"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_ROUTED_REPAIR)
unset_dont_touch [get_cells $::eco_start_names]

# A start cell may have changed its threshold voltage, and nothing else
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set changed 0
set swapped 0
dict for {name place} $start_cells {
  lassign $place master x y status
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y]} {
    incr changed
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[footprint $now] ne [footprint $master]} {
      incr changed
      continue
    }
    incr swapped
  }
  $inst setPlacementStatus $status
}
if {$changed} {
  error "Slice ECO: the repair removed, resized or moved $changed start cells"
}
puts "Slice ECO: the repair changed the threshold voltage of $swapped start cells"
write_db $::env(RESULTS_DIR)/eco_4_repair.odb

# Fill again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Slice ECO: wrote 5_route.odb"
