# Checks after placement

# Each check adds to the list of failures, and the step fails at the end if
# any is listed, so that one run reports them all. CHECK_SDC_FILES names the
# constraint files of every mode, each read again against this netlist.
set block [ord::get_db_block]
set failures {}
set report_dir $::env(REPORTS_DIR)

# Timing setup: every endpoint constrained, no loop, no unclocked register
check_setup -verbose > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  lappend failures "check_setup reports findings, see check_setup.rpt:\n$findings"
}
puts "Check: constraints setup, [expr {$findings eq "" ? "clean" : "findings"}]"

# Legal placement; the command stops with an error on a fault
file delete $report_dir/check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
  lappend failures "check_placement: $message, see check_placement.rpt"
  puts "Check: placement, faults"
} else {
  puts "Check: placement, legal"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
puts "Check: [llength $macros] macros"

# Supplies: every supply pin on a net of its kind, and each grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts "Check: supplies, $open open supply pins"

# Constraints of every mode name only objects of this netlist. While the
# mode files are read again, each query is repeated pattern by pattern, and a
# pattern that finds nothing fails.
proc check_query {query args} {
  set found [::check_original_$query {*}$args]
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [::check_original_$query -quiet {*}$options $pattern]]} {
        lappend ::check_unmatched "$query $pattern"
      }
    }
  }
  return $found
}

if {[info exists ::env(CHECK_SDC_FILES)]} {
  set ::check_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::check_original_$query
    interp alias {} $query {} check_query $query
  }
  foreach sdc_file $::env(CHECK_SDC_FILES) {
    set before [llength $::check_unmatched]
    if {[catch {read_sdc $sdc_file} message]} {
      lappend failures "constraints $sdc_file do not read: $message"
    }
    foreach query [lrange $::check_unmatched $before end] {
      lappend failures "constraints [file tail $sdc_file]: $query matches nothing"
    }
    puts "Check: constraints [file tail $sdc_file], [expr {[llength $::check_unmatched] - $before}] unmatched"
  }
  foreach query $queries {
    interp alias {} $query {}
    rename ::check_original_$query $query
  }
} else {
  lappend failures "CHECK_SDC_FILES is not set, so the mode constraints went unchecked"
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "Check failed: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "Check: all placement checks pass"
