# Top floorplan database and supply check

write_def $::env(RESULTS_DIR)/2_floorplan.def

# Stop on a supply shape that the mesh does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop when a bump feed point that sign-off reads misses its rail's M9
# straps, as it does once the die has changed and the list has not
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
