# Scan chain stitch by location

# The chains are cut from the globally placed flops as horizontal bands, one
# chain each, and every band runs west to east, from the scan_in pins near the
# inner-edge west corner to the scan_out pins near the east corner. Chains
# differ by one flop at most. SDFH has only QN, so each chain inverts at every
# flop. The chain order goes to scan_chains.txt beside the databases.
set block [ord::get_db_block]
set db [ord::get_db]

# Chain ports by index
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set inputs $index $bterm
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set outputs $index $bterm
  }
}
set chains [dict size $inputs]
if {$chains == 0 || $chains != [dict size $outputs]} {
  error "Scan stitch: $chains scan_in and [dict size $outputs] scan_out ports"
}

# Flops with SI still open, by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  error "Scan stitch: $count flops for $chains chains"
}

# Cut the bands bottom up, the first ones one flop longer where needed
set flops [lsort -integer -index 2 $flops]
set base [expr {$count / $chains}]
set longer [expr {$count % $chains}]
set start 0
set order {}
for {set index 0} {$index < $chains} {incr index} {
  set length [expr {$base + ($index < $longer ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  dict set order $index [lmap flop [lsort -integer -index 1 $band] {lindex $flop 0}]
  incr start $length
}

# Remove the tie cell or buffer that holds a port net low, and what then
# drives nothing
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "Scan stitch: [$net getName] is driven by [$inst getName], not by a constant"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitch each chain and buffer its end onto the port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index members} $order {
  set previous [[dict get $inputs $index] getNet]
  puts $listing "chain $index [llength $members] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    puts $listing "  [$inst getName]"
  }
  set port_net [[dict get $outputs $index] getNet]
  remove_constant_driver $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}
close $listing

set lengths [lmap {index members} $order {llength $members}]
puts "Scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
