# Slice ECO: functional patch and placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mark the start cells, which stay where they are
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Pins of every net, to find the nets that the patch and repair change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Remove the fill, whose sites the new cells take
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "Slice ECO: removed $fill fill and decap cells"

# Create the new nets
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "Slice ECO: cannot create net $name"
    }
  }
  return $net
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Slice ECO: no net $name in the start database"
  }
  return $net
}

proc net_of {name} {
  if {[string match eco_* $name]} {
    return [eco_net $name]
  }
  return [existing_net $name]
}

foreach name $eco_nets {
  eco_net $name
}

# Create the new cells, unplaced for now. Pins held at a constant take the
# nearest spare tie cell later.
set touched {}
set tied {}
set new_insts {}
foreach {name master_name pins} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Slice ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Slice ECO: $master_name has no pin $pin"
    }
    if {$net_name in {eco_tie_high eco_tie_low}} {
      lappend tied $iterm [string range $net_name 8 end]
      continue
    }
    set net [net_of $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  lappend new_insts $inst
}
puts "Slice ECO: created [llength $new_insts] cells"

# Create the new registers as scan flops, their scan pins open for now
set flop_master_name [lindex $eco_registers 1]
set new_flops {}
foreach {name master_name d_net qn_net} $eco_registers {
  set master [$db findMaster $master_name]
  # register names keep the escaped brackets of the start database's flops
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm D] connect [net_of $d_net]
  dict set touched $d_net 1
  if {$qn_net eq ""} {
    set qn_net eco_[string map {[ _ ] _ . _ $ _} $name]_qn
  }
  [$inst findITerm QN] connect [eco_net $qn_net]
  dict set touched $qn_net 1
  lappend new_flops $inst
  lappend new_insts $inst
}
puts "Slice ECO: created [llength $new_flops] scan flops"

# Drive the changed pins from the new logic
set rewired 0
set rewired_insts {}
foreach {inst_name pin net_name} $eco_rewires {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Slice ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [net_of $net_name]
  dict set touched $net_name 1
  lappend rewired_insts $inst_name
  incr rewired
}
puts "Slice ECO: rewired $rewired pins"

# Place each new cell at the middle of the start cells it connects to,
# then among its new neighbours, before legalization
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set position {}
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
        lassign [inst_center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $position $name] && [lindex [dict get $position $name] 2]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    error "Slice ECO: no place found for $name"
  }
  lassign [dict get $position $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Take each start net from the branch of its buffer tree nearest to the
# pin, so that new loads neither slow the root nor stretch its wires
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return {}
}

set branches 0
foreach {root members} $eco_equivalents {
  set centers {}
  foreach member $members {
    set net [existing_net $member]
    lappend centers $net [driver_center $net]
  }
  foreach iterm [[existing_net $root] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $start_cells [$inst getName]] && [$inst getName] ni $rewired_insts} {
      continue
    }
    lassign [inst_center $inst] x y
    set best ""
    foreach {net center} $centers {
      if {![llength $center]} {
        continue
      }
      lassign $center net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && [$best getName] ne $root} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr branches
    }
  }
}
puts "Slice ECO: $branches new loads moved to a nearer branch of their net"

# Tie constant pins to the nearest spare tie cell of their level
set ties {high {} low {}}
foreach net [$block getNets] {
  if {[regexp {^spare_(high|low)_[0-9]+$} [$net getName] -> level]} {
    dict lappend ties $level $net [driver_center $net]
  }
}
set tie_uses {}
foreach {iterm level} $tied {
  lassign [inst_center [$iterm getInst]] x y
  set best ""
  foreach {net center} [dict get $ties $level] {
    lassign $center net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Slice ECO: no spare tie cell held $level"
  }
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $iterm connect $best
  $best setDoNotTouch $held
  dict set touched [$best getName] 1
  dict incr tie_uses [$best getName]
}
puts "Slice ECO: [llength [dict keys $tie_uses]] spare tie cells hold [expr {[llength $tied] / 2}] pins of the new cells"

# Clock the new flops from the nearest leaf of the free-running tree. Leaves
# behind a clock gate are named after the gate's output net, not after clk,
# and would make the new registers hold whenever that gate is off.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[inst_center [$iterm getInst]]]
      }
    }
  }
}
if {![llength $leaves]} {
  error "Slice ECO: no leaf of the clock tree"
}
foreach inst $new_flops {
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  puts "Slice ECO: [$inst getName] clocked from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Stitch each new flop into a chain after its nearest flop, always into a
# shortest chain, so that chains stay within one flop of each other
set chains {}
set chain_ports {}
set listing [open $::env(START_RESULTS)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain ([0-9]+) [0-9]+ (\S+) (\S+)} $line -> index scan_in scan_out]} {
    set chain $index
    dict set chains $chain {}
    dict set chain_ports $chain [list $scan_in $scan_out]
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string map {\\ ""} [string trim $line]]
  }
}
close $listing

foreach inst $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $chains {llength $flops}]]
  lassign [dict get $position [$inst getName]] x y
  set best ""
  foreach {chain flops} $chains {
    if {[llength $flops] != $shortest} {
      continue
    }
    set index 0
    foreach flop_name $flops {
      set flop [$block findInst $flop_name]
      if {$flop eq "NULL"} {
        error "Slice ECO: chain $chain names $flop_name, which is not in the database"
      }
      lassign [inst_center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
      incr index
    }
  }
  lassign $best chain index distance
  set flops [dict get $chains $chain]
  # the next element's scan input, or the scan_out port's buffer input
  if {$index + 1 < [llength $flops]} {
    set next [$block findInst [lindex $flops [expr {$index + 1}]]]
    set sink [$next findITerm SI]
  } else {
    set port [$block findBTerm [lindex [dict get $chain_ports $chain] 1]]
    set sink ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set sink $pin
          }
        }
      }
    }
    if {$sink eq ""} {
      error "Slice ECO: no buffer drives [$port getName]"
    }
  }
  set feed [$sink getNet]
  $sink disconnect
  [$inst findITerm SI] connect $feed
  set qn [[$inst findITerm QN] getNet]
  $sink connect $qn
  [$inst findITerm SE] connect [[[$block findInst [lindex $flops $index]] findITerm SE] getNet]
  dict set touched [$feed getName] 1
  dict set touched [$qn getName] 1
  dict set chains $chain [linsert $flops [expr {$index + 1}] [$inst getName]]
  puts "Slice ECO: [$inst getName] joins chain $chain after [lindex $flops $index]"
}

# Write the chain order with the new flops
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {chain flops} $chains {
  puts $listing "chain $chain [llength $flops] [join [dict get $chain_ports $chain]]"
  foreach flop $flops {
    puts $listing "  [string map {[ \\[ ] \\]} [string map {\\ ""} $flop]]"
  }
}
close $listing

# Supplies of the new cells
global_connect

# Spread the new cells by density around the start cells, which stay
# locked, then legalize them
set start_places {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] ni {FIXED COVER}} {
      lappend relock [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
}
global_placement -skip_initial_place -incremental -density $::env(ECO_PLACE_DENSITY) -pad_left 1 -pad_right 1
detailed_placement
check_placement -verbose

# Report how far legalization moved the new cells
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_center $inst] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts "Slice ECO: legalization moved a new cell [format %.1f [expr {$moved / double($dbu)}]] um at most"

# Timing of the patched layout on placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the new logic alone: start cells keep their size and place, and
# only new cells and buffers on the new loads are added or sized
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend start_insts [$inst getName]
  }
}
set_dont_touch [get_cells $start_insts]
repair_design
report_worst_slack -max
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_cell_moves -skip_placing_again
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again
report_worst_slack -max
report_tns
repair_timing -hold -hold_margin 20 -skip_cell_moves -skip_placing_again
report_worst_slack -min
detailed_placement
foreach item $relock {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Check that every start cell is still there, with its master and place
set changed 0
dict for {name master} $start_cells {
  if {[string match FILLER_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [dict get $start_places $name]} {
    incr changed
    if {$changed <= 10} {
      puts "Slice ECO: start cell $name was removed, resized or moved: $master [dict get $start_places $name] -> [expr {$inst eq "NULL" ? "gone" : "[[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"}]"
    }
  }
}
if {$changed} {
  error "Slice ECO: $changed start cells were removed, resized or moved"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10

# Start cells with their masters and places, for the checks after routing
set file [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
dict for {name master} $start_cells {
  if {![string match FILLER_* $name]} {
    puts $file [list $name $master {*}[dict get $start_places $name]]
  }
}
close $file

# Start nets whose pins changed, for the router
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] ne [net_pins $net]} {
    lappend rerouted $name
  }
}
set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
puts "Slice ECO: [llength $rerouted] start nets changed their pins"
write_db $::env(RESULTS_DIR)/eco_1_patch.odb
puts "Slice ECO: wrote eco_1_patch.odb"
