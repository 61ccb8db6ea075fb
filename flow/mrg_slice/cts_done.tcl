# Slice clock tree, after the build

source $::env(PROJECT_DIR)/flow/stage_report.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Collect the ungated tree nets with the arrival at their drivers. Leaves
# behind a clock gate are passed over, since their clock stops.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    lappend pending $next
    set times [clock_tree_arrival [get_pins [$inst getName]/Y]]
    if {[llength $times]} {
      lassign [$inst getLocation] x y
      lappend tree_nets [list $next $x $y [clock_tree_middle $times]]
    }
  }
}
if {![llength $tree_nets]} {
  error "Clock tree: no ungated tree net to clock the SRAMs from"
}

# Rank the tree nets for a pin by how near they bring it to the target
# arrival through a buffer of about 35 ps, counting 0.2 ps for each um of
# wire to the pin.
proc sram_clock_sources {tree_nets x y target} {
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net net_x net_y arrival
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    lappend ranked [list [expr {abs($arrival + 35.0 - $target) + 0.2 * $distance}] $net]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# Each SRAM clock pin (25 fF, some fifty flop pins) gets a buffer of its own,
# fed from the tree net that puts the pin 40 ps ahead of the registers' mean.
# The early clock gives hold margin at the macro inputs and setup margin on
# the read. Of the six best nets by estimate and three buffer sizes, the
# pair whose measured arrival comes nearest the target is kept.
set register_mean [clock_tree_mean [clock_tree_arrivals]]
set target [expr {$register_mean - 40.0}]
set buffer_masters [lmap name {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  [ord::get_db] findMaster $name
}]
set index 0
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [lindex $buffer_masters end] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  $pin connect $output

  set best {}
  set best_error inf
  foreach source [lrange [sram_clock_sources $tree_nets $x $y $target] 0 5] {
    [$buffer findITerm A] connect $source
    foreach master $buffer_masters {
      $buffer swapMaster $master
      estimate_parasitics -placement
      set arrival [clock_tree_middle [clock_tree_arrival [get_pins $name/clk]]]
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $source $master]
      }
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best source master
  [$buffer findITerm A] connect $source
  $buffer swapMaster $master
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts [format "Clock tree: %s from %s through %s, %.1f ps off the target of %.1f ps" \
    $name [$source getName] [$master getName] $best_error $target]
  incr index
}
global_connect

# Port budgets count from the mean clock arrival now that the tree exists,
# so read the constraints again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
stage_report 4_cts
write_def $::env(RESULTS_DIR)/4_cts.def
