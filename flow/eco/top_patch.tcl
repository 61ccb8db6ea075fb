# Top ECO: functional patch and placement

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
puts "Top ECO: removed $fill fill and decap cells"

# Create the new nets
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "Top ECO: cannot create net $name"
    }
  }
  return $net
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Top ECO: no net $name in the start database"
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
    error "Top ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Top ECO: $master_name has no pin $pin"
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
puts "Top ECO: created [llength $new_insts] cells"

# The top's patch adds no registers: a new register would need a clock
# leaf and a place in a scan chain, which this stage does not give
if {[llength $eco_registers]} {
  error "Top ECO: the patch adds registers, which the top's ECO does not support"
}

# Drive the changed pins from the new logic
set rewired 0
set rewired_insts {}
foreach {inst_name pin net_name} $eco_rewires {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Top ECO: no instance $inst_name"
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
puts "Top ECO: rewired $rewired pins"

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
    error "Top ECO: no place found for $name"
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
puts "Top ECO: $branches new loads moved to a nearer branch of their net"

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
    error "Top ECO: no spare tie cell held $level"
  }
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $iterm connect $best
  $best setDoNotTouch $held
  dict set touched [$best getName] 1
  dict incr tie_uses [$best getName]
}
puts "Top ECO: [llength [dict keys $tie_uses]] spare tie cells hold [expr {[llength $tied] / 2}] pins of the new cells"

# Supplies of the new cells
global_connect

# Legalize the new cells next to their places, with every start cell
# locked where it is
set start_places {}
set relock {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] ni {FIXED COVER}} {
      lappend relock [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
check_placement -verbose

# Report how far legalization moved the new cells
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_center $inst] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts "Top ECO: legalization moved a new cell [format %.1f [expr {$moved / double($dbu)}]] um at most"

# Timing of the patched layout on placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# No repair here: on placement estimates the routed top reads misses that
# its extracted wires do not have, and a repair would add buffers to start
# nets. The route stage reads the new paths on extracted wires.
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
      puts "Top ECO: start cell $name was removed, resized or moved: $master [dict get $start_places $name] -> [expr {$inst eq "NULL" ? "gone" : "[[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"}]"
    }
  }
}
if {$changed} {
  error "Top ECO: $changed start cells were removed, resized or moved"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10

# Start cells with their masters and places, for the record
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
puts "Top ECO: [llength $rerouted] start nets changed their pins"
write_db $::env(RESULTS_DIR)/eco_1_patch.odb
puts "Top ECO: wrote eco_1_patch.odb"
