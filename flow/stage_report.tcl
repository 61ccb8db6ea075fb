# Slice stage reports

# Latency of a pin's rising clock, at the slow corner unless named, as
# {early late}
proc clock_tree_arrival {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc clock_tree_middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Register clock pins by name, each with {early late}
proc clock_tree_arrivals {} {
  set found {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set times [clock_tree_arrival $pin]
    if {[llength $times]} {
      dict set found [get_full_name $pin] $times
    }
  }
  return $found
}

proc clock_tree_mean {pins} {
  set middles [lmap {name times} $pins { clock_tree_middle $times }]
  expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}
}

proc clock_tree_summary {label pins} {
  set middles [lmap {name times} $pins { clock_tree_middle $times }]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set earliest [tcl::mathfunc::min {*}[lmap {name times} $pins { lindex $times 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap {name times} $pins { lindex $times 1 }]]
  format "%-21s %5d pins, mean %5.1f, %5.1f to %5.1f (spread %4.1f), early %5.1f, late %5.1f ps" \
    $label [dict size $pins] [clock_tree_mean $pins] $low $high [expr {$high - $low}] $earliest $latest
}

# Split the pins into flops, the round unit's flops and SRAMs
proc clock_tree_groups {} {
  set groups [dict create registers {} round_unit {} srams {}]
  dict for {name times} [clock_tree_arrivals] {
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {[string match fakeram* $master]} {
      dict set groups srams $name $times
    } else {
      dict set groups registers $name $times
      if {[string match u_round_unit.* $name]} {
        dict set groups round_unit $name $times
      }
    }
  }
  foreach group {registers round_unit srams} {
    if {![dict size [dict get $groups $group]]} {
      error "Clock report: no $group clock pins on clk"
    }
  }
  return $groups
}

# Print the figures and keep them in the stage's report
proc clock_tree_report {stage} {
  set groups [clock_tree_groups]
  set registers [dict get $groups registers]
  set mean [clock_tree_mean $registers]
  set lines [list \
    [clock_tree_summary registers $registers] \
    [clock_tree_summary "round unit registers" [dict get $groups round_unit]] \
    [clock_tree_summary "SRAM clock pins" [dict get $groups srams]]]
  dict for {name times} [dict get $groups srams] {
    lappend lines [format "  %-55s %5.1f ps, %5.1f ps ahead of the registers" \
      $name [clock_tree_middle $times] [expr {$mean - [clock_tree_middle $times]}]]
  }
  set report [file join $::env(REPORTS_DIR) clock_tree_$stage.rpt]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts "Clock tree at the slow corner after $stage, in $report:"
  puts [join $lines \n]
}

# Setup at the slow corner, hold at the fast one, and the clock tree
proc stage_report {stage} {
  set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} >> $report
  puts "Timing after $stage, in $report:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  clock_tree_report $stage
}
