# Top scan chains

# The slices' chains are wired in the top's RTL. The top's own flops go on
# the chains whose scan_out the RTL ties low. One tour of all these flops
# runs east through the southern half of the top and back west through the
# northern half, and each chain takes every n-th flop of it, so that every
# chain starts and ends at the west edge, next to its ports. Where a chain
# passes from the clock tap of one column to another, a lockup latch on the
# earlier flop's tap holds the data for half a cycle. Tap regions follow the
# nearest slice column, as in the clock tree.
global block dbu column_x
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 1000
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Walk back from a port net through buffers to the cell that drives it
proc port_source {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $path]
    }
    lappend path $driver
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list $driver $path]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Chains whose scan_out is tied low
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [port_source [$bterm getNet]] source path
  if {$source ne "" && [string match TIE* [[$source getMaster] getName]]} {
    dict set free_chains $index [list [$block findBTerm "scan_in\[$index\]"] $bterm $path]
  }
}
set chains [dict size $free_chains]
if {$chains == 0} {
  error "top scan: no scan_out port is tied low, so the top has no chain of its own"
}

# Slice columns by their clock pins
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm clk] getBBox]
    lappend column_x [expr {[$box xCenter] / double($dbu)}]
  }
}
set column_x [lsort -unique -real $column_x]

proc nearest_column {x} {
  global column_x
  set nearest 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# Scan flops of the core clock with SI still open
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "top scan: [$inst getName] is a scan flop off the core clock"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set count [llength $flops]
puts "top scan: $count flops for $chains chains ([dict keys $free_chains])"

# Order the tour in stripes across its path, walked up and down in turn.
# A stripe never spans two tap columns, so the tour changes tap only where
# it crosses from one column to the next.
set stripe_width 10.0
set flops [lsort -real -index 2 $flops]
set half [expr {$count / 2}]
set tour {}
foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
  set keyed {}
  foreach flop $part {
    lassign $flop inst x y
    lappend keyed [list [expr {$direction * [nearest_column $x]}] [expr {$direction * int(floor($x / $stripe_width))}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set upward 1
  set stripe {}
  set key {}
  foreach entry [concat $keyed [list {{} {} {}}]] {
    if {[lrange $entry 0 1] ne $key && [llength $stripe]} {
      set stripe [lsort -real -index 2 $stripe]
      if {!$upward} {
        set stripe [lreverse $stripe]
      }
      lappend tour {*}$stripe
      set upward [expr {!$upward}]
      set stripe {}
    }
    set key [lrange $entry 0 1]
    if {[lindex $entry 2] ne ""} {
      lappend stripe [lindex $entry 2]
    }
  }
}

# Deal the tour out to the chains, the first ones one flop longer where needed
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
set latches 0
set position 0
set held_cells {}
dict for {index ports} $free_chains {
  lassign $ports scan_in scan_out path
  set members {}
  for {set step $position} {$step < $count} {incr step $chains} {
    lappend members [lindex $tour $step]
  }
  set length [llength $members]
  incr position
  puts $listing "chain $index $length scan_in\[$index\] scan_out\[$index\]"

  # Stitch, with a lockup latch at each change of tap
  set previous [$scan_in getNet]
  set previous_column -1
  foreach flop $members {
    lassign $flop inst x y
    set column [nearest_column $x]
    if {$previous_column >= 0 && $column != $previous_column} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
      $latch setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set previous [odb::dbNet_create $block "scan_lockup_${index}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      puts $listing "  [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    puts $listing "  [$inst getName]"
    set previous_column $column
    set previous_x $x
    set previous_y $y
  }

  # Drive the port from the chain, through the buffer next to it where
  # there is one, and note the tie and buffers that held it low
  set last [lindex $path 0]
  if {[string match BUF* [[$last getMaster] getName]]} {
    [$last findITerm A] disconnect
    [$last findITerm A] connect $previous
    lappend held_cells {*}[lrange $path 1 end]
  } else {
    foreach iterm [$last getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set box [$scan_out getBBox]
    $buffer setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$scan_out getNet]
    lappend held_cells $last
  }
  lappend lengths $length
}
close $listing

# Remove the ties and buffers that held the ports and now drive nothing
set candidates [lsort -unique $held_cells]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$loads > 0} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
  set candidates $kept
}

puts "top scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches, $removed tie and buffer cells removed"
if {[tcl::mathfunc::max {*}$lengths] > $chain_limit} {
  puts "top scan: chains hold more than the $chain_limit flops that a chain may have; the top needs at least [expr {($count + $chain_limit - 1) / $chain_limit}] chains of its own"
}
