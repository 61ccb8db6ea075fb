# Top clock trunk and H-tree

# The trunk runs from the clk pin at the southwest corner up the west column
# and east along the middle of the spine. A balanced H-tree then splits it
# west and east to a pair of columns, and again to each column, where one
# buffer drives the clock pins of the column's two slices and a second one,
# at the same depth, is the tap for the top's own registers near that
# column. The tree builder works only below the taps. The buffers are SLVT,
# for the slice pins' budget of 350 ps at SS.
global block dbu buffer_master
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_name BUFx12f_ASAP7_75t_SL
if {[info exists ::env(CLOCK_TREE_BUFFER)] && $::env(CLOCK_TREE_BUFFER) ne ""} {
  set buffer_name $::env(CLOCK_TREE_BUFFER)
}
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
  error "top clock: no cell $buffer_name"
}
set trunk_step 150.0
set west_x 15.0

# Clock net and its sinks
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set slice_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [$db findMaster $plan_slice_master]} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != [llength $plan_slices]} {
  error "top clock: [llength $slice_pins] slice clock pins on [$clock_net getName], [llength $plan_slices] slices"
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
puts "top clock: [llength $slice_pins] slice pins and [llength $register_pins] register pins"

# Columns by the x of their slices' clock pins, and the middle of the spine
set columns {}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  dict lappend columns [expr {[$box xCenter] / double($dbu)}] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "top clock: slice clock pins stand in [llength $column_x] columns, not 4"
}
lassign $plan_spine spine_x0 spine_y0 spine_x1 spine_y1
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set west_branch_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_branch_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set root_x [expr {($west_branch_x + $east_branch_x) / 2}]

# CLOCK_ROOT_OFFSET (um) moves the root west of the middle. Routed, the arm
# that runs back west along the trunk came out slower than the east arm.
if {[info exists ::env(CLOCK_ROOT_OFFSET)] && $::env(CLOCK_ROOT_OFFSET) ne ""} {
  set root_x [expr {$root_x - $::env(CLOCK_ROOT_OFFSET)}]
}

# Each buffer drives the net that is named, and takes that name with
# _driver. Netlist readers refuse a cell and a net of one name.
proc add_clock_buffer {name x y input_net} {
  global block dbu buffer_master
  set inst [odb::dbInst_create $block $buffer_master ${name}_driver]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Trunk: a buffer at the pin, then east to the west column, north to the
# spine and east to the root, with buffers evenly spaced at most trunk_step
# apart
set path [list [list $port_x $port_y] [list $west_x $port_y] [list $west_x $spine_y] [list $root_x $spine_y]]
set length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {int(ceil($length / $trunk_step))}]
set points [list [list [expr {$port_x + 1.0}] $port_y]]
for {set step 1} {$step < $segments} {incr step} {
  set remaining [expr {$length * $step / $segments}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$remaining <= $leg} {
      set share [expr {$remaining / $leg}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      break
    }
    set remaining [expr {$remaining - $leg}]
  }
}
set net $clock_net
set trunk_nets {}
set index 0
foreach point $points {
  set net [add_clock_buffer clock_trunk_$index {*}$point $net]
  lappend trunk_nets $net
  incr index
}
puts [format "top clock: trunk of %.0f um and %d buffers to (%.1f, %.1f)" $length [llength $points] $root_x $spine_y]

# H-tree: the root, a branch for each pair of columns, then in each column
# the driver of its two slices and the tap, side by side. With
# CLOCK_TREE_SPLIT = 1 the root and the branches get a buffer for each arm
# that they drive, side by side: two at the root, one for each side, and
# one at each branch for each of its columns. At 16 lanes the root's single
# buffer drove both 183 um arms (about 60 fF, a 55 ps edge) and took 86 ps
# from its output to the branches.
set split [expr {[info exists ::env(CLOCK_TREE_SPLIT)] && $::env(CLOCK_TREE_SPLIT) eq "1"}]
set tree_nets {}
set branch_nets {}
if {$split} {
  set root_nets {}
  foreach side {west east} {
    set root_net [add_clock_buffer clock_root_$side $root_x $spine_y $net]
    lappend tree_nets $root_net
    dict set root_nets $side $root_net
  }
  foreach column {0 1 2 3} side {west west east east} x [list $west_branch_x $west_branch_x $east_branch_x $east_branch_x] {
    set branch_net [add_clock_buffer clock_branch_$column $x $spine_y [dict get $root_nets $side]]
    lappend tree_nets $branch_net
    lappend branch_nets $branch_net
  }
} else {
  set root_net [add_clock_buffer clock_root $root_x $spine_y $net]
  lappend tree_nets $root_net
  foreach side {west east} x [list $west_branch_x $east_branch_x] {
    set branch_net [add_clock_buffer clock_branch_$side $x $spine_y $root_net]
    lappend tree_nets $branch_net
    lappend branch_nets $branch_net $branch_net
  }
}
set tap_nets {}
foreach x $column_x branch_net $branch_nets column {0 1 2 3} {
  set slices_net [add_clock_buffer clock_slices_$column $x $spine_y $branch_net]
  foreach iterm [dict get $columns $x] {
    $iterm connect $slices_net
  }
  lappend tree_nets $slices_net
  lappend tap_nets [add_clock_buffer clock_tap_$column $x $spine_y $branch_net]
}

# Each register hangs on the tap of the nearest column
set tap_loads {0 0 0 0}
foreach iterm $register_pins {
  set x [expr {[[[$iterm getInst] getBBox] xCenter] / double($dbu)}]
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
  lset tap_loads $nearest [expr {[lindex $tap_loads $nearest] + 1}]
}
puts "top clock: registers on the taps: $tap_loads"

# Wide rule on M6 and M7 for the trunk and the tree. It is made through the
# database, since the router's create_ndr and OpenROAD's take their layer
# values in different forms. Twice the least width is not in the layers'
# width table, so the router draws those wires at the least width, as it
# did for the 8-lane part. CLOCK_TRUNK_WIDTH (um) takes a width from the
# table, with the wide-metal spacing doubled.
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {M6 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  if {[info exists ::env(CLOCK_TRUNK_WIDTH)] && $::env(CLOCK_TRUNK_WIDTH) ne ""} {
    $layer_rule setWidth [expr {round($::env(CLOCK_TRUNK_WIDTH) * $dbu)}]
    $layer_rule setSpacing [expr {round(0.144 * $dbu)}]
  } else {
    $layer_rule setWidth [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}
foreach net [concat $trunk_nets $tree_nets] {
  $net setNonDefaultRule $rule
}
global_connect
puts "top clock: rule clock_trunk on [llength [concat $trunk_nets $tree_nets]] nets"

# Price clock wires as M5, where the taps' trees are routed, not at the
# platform's mean of all layers
set_wire_rc -clock -layer M5
