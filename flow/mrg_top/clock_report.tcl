# Top clock reports

# Slice clock pins by name, each with {early late}
proc top_clock_slice_pins {{scene slow}} {
  set found {}
  foreach pin [get_pins u_slice_*/clk] {
    set times [clock_tree_arrival $pin $scene]
    if {![llength $times]} {
      error "top clock: no clk arrival at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] $times
  }
  return $found
}

# Tap buffers of the H-tree, as clock_tree.tcl names them
proc top_clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_[0-9]+_driver$} [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  if {![llength $taps]} {
    error "top clock: no tap buffers"
  }
  lsort $taps
}

# Register clock pins below a tap, each with {early late}. The walk passes
# through buffers, inverters and clock gates.
proc top_clock_tap_sinks {tap {scene slow}} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set times [clock_tree_arrival $pin $scene]
      if {[llength $times]} {
        dict set found [get_full_name $pin] $times
      }
    }
  }
  return $found
}

# Setup at the slow corner, hold at the fast one, and the clock arrivals
proc top_stage_report {stage} {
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

  set lines {}
  foreach scene {slow fast} {
    lappend lines "$scene corner:"
    lappend lines [clock_tree_summary "slice clock pins" [top_clock_slice_pins $scene]]
    foreach tap [top_clock_taps] {
      lappend lines [clock_tree_summary "registers of $tap" [top_clock_tap_sinks $tap $scene]]
    }
  }
  set report [file join $::env(REPORTS_DIR) clock_tree_$stage.rpt]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts "Clock tree after $stage, in $report:"
  puts [join $lines \n]
}
