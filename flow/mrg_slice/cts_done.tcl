# Slice clock tree, after the build

# Each SRAM takes its clock from the input of the leaf buffer nearest its
# clock pin, one buffer ahead of the flops, which clocks it about 40 ps early
# as planned: hold margin at the macro inputs, setup margin on the read.
# Leaves behind a clock gate are passed over, since their clock stops.
set block [ord::get_db_block]
set leaves {}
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
    foreach sink [$next getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y]
        break
      }
    }
  }
}
if {![llength $leaves]} {
  error "Clock tree: no ungated leaf buffer to clock the SRAMs from"
}
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  puts "Clock tree: $name clock from [$best getName], [expr {$distance / 1000.0}] um away"
}

# Port budgets count from the mean clock arrival now that the tree exists,
# so read the constraints again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
