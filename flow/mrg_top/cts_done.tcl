# Top clock tree, after the build

source $::env(PROJECT_DIR)/flow/stage_report.tcl
source $::env(PROJECT_DIR)/flow/mrg_top/clock_report.tcl
source $::env(SLICE_VIEWS)/mrg_slice_fast_clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# The slices' registers see the slice pin's arrival plus the slice's own
# latency, which the top's taps do not have. Each tap gets delay buffers
# ahead of it until its registers' mean arrival is within half a buffer of
# the slices' registers. Without them the top's registers run about
# 100 ps ahead, and every path into a slice needs hold buffers. They are
# matched at the fast corner, where hold binds. The trunk's long wires
# scale less between corners than cells do, so at the slow corner the
# top's registers then run about 20 ps behind the slices'.
set slice_mean [clock_tree_mean [top_clock_slice_pins fast]]
set target [expr {$slice_mean + $slice_clock_latency(fast)}]
puts [format "top clock: slice pins at %.1f ps, slice registers at %.1f ps at the fast corner" $slice_mean $target]

# CLOCK_TAP_SLOW = 1 stops a tap's delay buffers also when its registers'
# mean arrival at the slow corner comes within half a buffer of the slices'
# registers there, so that no tap runs later than the slices at either
# corner. A tap whose own tree is deeper than the others' scales more
# between the corners, and matched at the fast corner alone it runs behind
# the slices at the slow one, where the die's skew is judged.
set slow_stop [expr {[info exists ::env(CLOCK_TAP_SLOW)] && $::env(CLOCK_TAP_SLOW) eq "1"}]
if {$slow_stop} {
  source $::env(SLICE_VIEWS)/mrg_slice_slow_clock.tcl
  set slow_slice_mean [clock_tree_mean [top_clock_slice_pins slow]]
  set slow_target [expr {$slow_slice_mean + $slice_clock_latency(slow)}]
  puts [format "top clock: slice pins at %.1f ps, slice registers at %.1f ps at the slow corner" $slow_slice_mean $slow_target]
}
# The delay buffers are SLVT, as the slice's tree is, so that they scale
# between the corners as that tree does. RVT buffers left the top's
# registers 19 ps late at FF and 57 ps late at SS.
set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
foreach tap [top_clock_taps] {
  set tap_inst [$block findInst $tap]
  set tap_input [$tap_inst findITerm A]
  set sinks [top_clock_tap_sinks $tap]
  if {![dict size $sinks]} {
    error "top clock: tap $tap drives no register"
  }
  lassign [$tap_inst getLocation] x y
  set mean [clock_tree_mean [top_clock_tap_sinks $tap fast]]
  set count 0
  set step 0.0
  if {$slow_stop} {
    set slow_mean [clock_tree_mean [top_clock_tap_sinks $tap slow]]
    set slow_step 0.0
  }
  while {$mean + $step / 2 < $target && (!$slow_stop || $slow_mean + $slow_step / 2 < $slow_target)} {
    set name [string map {_driver _delay} $tap]_$count
    set buffer [odb::dbInst_create $block $delay_master ${name}_driver]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source [$tap_input getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $tap_input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $tap_input connect $net
    estimate_parasitics -placement
    set before $mean
    set mean [clock_tree_mean [top_clock_tap_sinks $tap fast]]
    set step [expr {$mean - $before}]
    if {$slow_stop} {
      set slow_before $slow_mean
      set slow_mean [clock_tree_mean [top_clock_tap_sinks $tap slow]]
      set slow_step [expr {$slow_mean - $slow_before}]
    }
    incr count
    if {$count > 16 || $step <= 0} {
      error "top clock: tap $tap did not reach $target ps ($mean ps after $count buffers)"
    }
  }
  puts [format "top clock: %s with %d delay buffers, %d registers at %.1f ps at the fast corner" \
    $tap $count [dict size $sinks] $mean]
  if {$slow_stop} {
    puts [format "top clock: %s registers at %.1f ps at the slow corner" $tap $slow_mean]
  }
}
global_connect

# Port budgets count from the mean clock arrival now that the tree exists,
# so read the constraints again before timing repair. Hold is repaired in
# shift and capture first, then setup and hold in the functional mode. The
# flow's own file leaves scan_en free at speed, where the scan paths between
# slices miss by far, and the repair then gives up on the other paths.
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, load and wire length here. With the repair after global
# routing left out, this is the last before the routed design.
estimate_parasitics -placement
repair_design
foreach mode {shift capture} {
  read_sdc $::env(PROJECT_DIR)/constraints/mrg_top/$mode.sdc
  estimate_parasitics -placement
  puts "top repair: hold in mode $mode"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
}
read_sdc $::env(PROJECT_DIR)/constraints/mrg_top/func.sdc
estimate_parasitics -placement
puts "top repair: setup and hold in mode func"
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
top_stage_report 4_cts
write_def $::env(RESULTS_DIR)/4_cts.def
