# Top ECO on the metal layers: spare gates rewired, changed nets routed again
#
# Takes the routed top, connects the spare gates and register pins that the
# rewiring lists, and routes only the nets whose pins changed. No cell is
# added, removed, moved or resized, and the fill stays: a difference in any
# cell stops the stage. The signal layers end at M7, so M8, M9 and their vias
# keep the power grid as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]

proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

proc cells_unchanged {block start where} {
  set now [cell_table $block]
  set changed 0
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      puts "Top ECO: $where: cell $name removed"
      incr changed
    } elseif {[dict get $now $name] ne $entry} {
      puts "Top ECO: $where: cell $name changed from {$entry} to {[dict get $now $name]}"
      incr changed
    }
  }
  foreach name [dict keys $now] {
    if {![dict exists $start $name]} {
      puts "Top ECO: $where: cell $name added"
      incr changed
    }
  }
  if {$changed} {
    error "Top ECO: $where: $changed cells added, removed, moved or resized"
  }
}

set start_cells [cell_table $block]
source $::env(ECO_SPARES)

# Connections
foreach name $spare_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "Top ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
proc reconnect {block inst_name pin net_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Top ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Top ECO: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "Top ECO: no net $net_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  # The spares and their tie nets are kept from repair by dont_touch, which
  # holds again once they are joined
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "Top ECO: $inst_name/$pin from $old_name to $net_name"
}
foreach {inst_name pin net_name} $spare_connections {
  reconnect $block $inst_name $pin $net_name
}
foreach {inst_name pin net_name} $spare_rewires {
  reconnect $block $inst_name $pin $net_name
}
cells_unchanged $block $start_cells "after the rewiring"

# Route the touched nets again, every other wire stays. The router moves
# the wires of neighbouring nets to make way, so each other routed net is
# held for the route as a special net whose shapes are special wires, with
# its own wire set aside and put back afterwards.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}

set touched {}
set destroyed 0
set touched_file [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
foreach name $spare_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Top ECO: no touched net $name"
  }
  dict set touched $name 1
  puts $touched_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $touched_file
puts "Top ECO: removed the wires of $destroyed of [llength $spare_touched_nets] touched nets"

set held {}
set held_shapes 0
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "Top ECO: held [llength $held] routed nets as special nets, $held_shapes shapes"

global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 24 -verbose 1
set faults 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr faults
    }
  }
  close $file
}
puts "Top ECO: router faults left: $faults"

# Put the held nets' own wires back
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
puts "Top ECO: gave [llength $held] held nets their wires back"
cells_unchanged $block $start_cells "after routing"
if {$faults} {
  write_db $::env(RESULTS_DIR)/eco_2_route_faults.odb
  error "Top ECO: the router left $faults faults, see $drc_report"
}

# The rewired paths on extracted wires, at both corners. No repair follows:
# a miss stops the stage.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set pins {}
foreach name $spare_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {![llength $pins]} {
  error "Top ECO: no driver of a new net"
}
foreach name $spare_touched_nets {
  report_net -digits 3 $name
}
foreach check {max min} {
  report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {slew cap fanout}
  set path [lindex [find_timing_paths -path_delay $check -through $pins -sort_by_slack] 0]
  if {$path eq ""} {
    error "Top ECO: no $check path through the spare gates"
  }
  set slack [get_property $path slack]
  puts "Top ECO: worst $check slack through the spare gates [format %.1f $slack] ps"
  if {$slack < 0} {
    error "Top ECO: the spare gates' paths miss $check timing by [format %.1f [expr {-$slack}]] ps"
  }
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "Top ECO: wrote 5_route.odb"
