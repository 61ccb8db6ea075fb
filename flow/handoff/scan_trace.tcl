# Scan chain trace

# TRACE_LAYOUT names a routed database or a DEF, and TRACE_OUT the listing
# to write. Each chain is followed back from its scan_out port to its
# scan_in port through buffers, inverters, lockup latches and scan flops,
# and across a hardened block from its scan_out pin to the scan_in pin of
# the same index. Every step also follows the clock pin back to a port, so
# that the listing gives the edge that each flop and latch sees there.
set layout $::env(TRACE_LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach lef [expr {[info exists ::env(TRACE_LEFS)] ? $::env(TRACE_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# The cell output or input port that drives a net, as {iterm ITERM} or {port BTERM}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "Scan trace: net [plain_name $net] has no driver"
}

# Clock source of a clock pin's net through the tree, as {port inversions}
set clock_cache [dict create]
proc clock_source {net} {
  global clock_cache
  set key [$net getId]
  if {[dict exists $clock_cache $key]} {
    return [dict get $clock_cache $key]
  }
  set inversions 0
  while {1} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      set source [list [plain_name $object] $inversions]
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set pin A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set pin A
      incr inversions
    } elseif {[regexp {^ICG} $master]} {
      set pin CLK
    } else {
      error "Scan trace: the clock net [plain_name $net] is driven by [plain_name $inst] ($master)"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "Scan trace: pin $pin of [plain_name $inst] is open on a clock path"
    }
  }
  dict set clock_cache $key $source
  return $source
}

proc clock_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "Scan trace: [plain_name $inst] has no net on $pin"
  }
  clock_source $net
}

# Chain ports by index
set inputs [dict create]
set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [plain_name $bterm] -> index]} {
    dict set inputs $index $bterm
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [plain_name $bterm] -> index]} {
    dict set outputs $index $bterm
  }
}
if {[dict size $outputs] == 0 || [dict size $inputs] != [dict size $outputs]} {
  error "Scan trace: [dict size $inputs] scan_in and [dict size $outputs] scan_out ports"
}

# Walk each chain back from scan_out, collecting its steps in reverse
set listing [open $::env(TRACE_OUT) w]
puts $listing "design [$block getName]"
set on_chain [dict create]
set flop_total 0
set latch_total 0
foreach index [lsort -integer [dict keys $outputs]] {
  set steps {}
  set net [[dict get $outputs $index] getNet]
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "Scan trace: chain $index is open"
    }
    if {[dict exists $visited [$net getId]]} {
      error "Scan trace: chain $index loops at net [plain_name $net]"
    }
    dict set visited [$net getId] 1
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      set start [plain_name $object]
      if {$start ne "scan_in\[$index\]"} {
        error "Scan trace: scan_out\[$index\] traces back to port $start"
      }
      break
    }
    set inst [$object getInst]
    set name [plain_name $inst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> block_index]} {
        error "Scan trace: chain $index leaves block $name at pin $pin"
      }
      lassign [clock_of $inst clk] clock inversions
      lappend steps [list block $name $master_name $block_index $clock $inversions]
      set next "scan_in\[$block_index\]"
    } elseif {[regexp {^SDF[HL]x} $master_name] && $pin eq "QN"} {
      lassign [clock_of $inst CLK] clock inversions
      lappend steps [list flop $name $master_name QN $clock $inversions]
      dict set on_chain $name $index
      incr flop_total
      set next SI
    } elseif {[regexp {^D[LH]Lx} $master_name] && $pin eq "Q"} {
      lassign [clock_of $inst CLK] clock inversions
      lappend steps [list latch $name $master_name Q $clock $inversions]
      dict set on_chain $name $index
      incr latch_total
      set next D
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set next A
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      lappend steps [list inverter $name $master_name Y]
      set next A
    } else {
      error "Scan trace: chain $index passes through $name ($master_name) pin $pin"
    }
    set net [[$inst findITerm $next] getNet]
  }
  puts $listing "chain $index scan_in\[$index\] scan_out\[$index\]"
  foreach step [lreverse $steps] {
    puts $listing "  [join $step { }]"
  }
}

# Sequential cells on no chain
set off_chain 0
set scan_off_chain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DLL|DHL)} $master_name]} {
    continue
  }
  set name [plain_name $inst]
  if {[dict exists $on_chain $name]} {
    continue
  }
  puts $listing "off_chain $name $master_name"
  incr off_chain
  if {[string match SDF* $master_name]} {
    lappend scan_off_chain $name
  }
}
close $listing

puts "Scan trace: [dict size $outputs] chains, $flop_total scan flops and $latch_total lockup latches on them, $off_chain flops or latches on no chain, listing in $::env(TRACE_OUT)"
if {[llength $scan_off_chain]} {
  error "Scan trace: [llength $scan_off_chain] scan flops on no chain, the first [lindex $scan_off_chain 0]"
}
