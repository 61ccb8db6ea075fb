# Top floorplan database and supply check

source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pull back the top's M6 straps that end closer to a slice than the 0.072 um
# that wide M6 needs. pdngen ends a strap at the edge of its last via, and on
# a 172.368 um slice one channel's straps ended on an M7 strap 0.052 um from
# the slice's own M6 pins. The vias on the cut stub go with it; each strap
# keeps its vias to the other M7 straps of the channel.
set gap [expr {round(0.1 * $dbu)}]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan_slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set trimmed 0
set removed_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set vias {}
    set straps {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lappend vias $wire
      } elseif {[[$wire getTechLayer] getName] eq "M6"} {
        lappend straps $wire
      }
    }
    foreach wire $straps {
      set x1 [$wire xMin]
      set x2 [$wire xMax]
      foreach box $slice_boxes {
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
          continue
        }
        if {$x1 >= [$box xMax] && $x1 - [$box xMax] < $gap} {
          set x1 [expr {[$box xMax] + $gap}]
        }
        if {$x2 <= [$box xMin] && [$box xMin] - $x2 < $gap} {
          set x2 [expr {[$box xMin] - $gap}]
        }
      }
      if {$x1 == [$wire xMin] && $x2 == [$wire xMax]} {
        continue
      }
      set kept {}
      foreach via $vias {
        if {[$via yMax] > [$wire yMin] && [$via yMin] < [$wire yMax]
            && (([$via xMin] < $x1 && [$via xMax] > [$wire xMin]) || ([$via xMax] > $x2 && [$via xMin] < [$wire xMax]))} {
          odb::dbSBox_destroy $via
          incr removed_vias
        } else {
          lappend kept $via
        }
      }
      set vias $kept
      odb::dbSBox_create $swire [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax] [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      incr trimmed
    }
  }
}
puts "top floorplan: $trimmed M6 strap ends pulled back from the slices, $removed_vias vias on them removed"

write_def $::env(RESULTS_DIR)/2_floorplan.def

# Stop on a supply shape that the mesh does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop when a bump feed point that sign-off reads misses its rail's M9
# straps, as it does once the die has changed and the list has not
set bump_file [open $::env(TOP_BUMPS)]
set net_name ""
set points 0
set misses {}
foreach line [split [read $bump_file] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net_name]} {
    continue
  }
  if {![regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    continue
  }
  incr points
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set hit 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"
          && $x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
        set hit 1
      }
    }
  }
  if {!$hit} {
    lappend misses "$net_name ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
}
close $bump_file
if {$points == 0 || [llength $misses]} {
  error "top floorplan: [llength $misses] of $points bump feed points in $::env(TOP_BUMPS) miss their M9 straps, such as [lindex $misses 0]; run make top-bumps"
}
puts "top floorplan: all $points bump feed points lie on their rail's M9 straps"
