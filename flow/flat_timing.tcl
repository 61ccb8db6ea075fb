# Flat timing of the die

# One session times one mode at one corner and writes its figures to
# FLAT_FIGURES, one "name value" line each. An empty FLAT_TOP_SPEF leaves the
# top's own wires ideal.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

proc figure {name value} {
  puts $::figures "$name $value"
  puts "flat figure $name $value"
}

# Lines of a mode's constraints and of the files that it sources
proc constraint_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines [split $text "\n"]
  foreach {line name} [regexp -all -inline -line {^\s*source\s.*?([\w.]+\.sdc)\]?\s*$} $text] {
    lappend lines {*}[constraint_lines [file join [file dirname $path] $name]]
  }
  return $lines
}

# Write the placed top's netlist and wire estimates, then stop
if {[info exists ::env(FLAT_PLACED_DEF)]} {
  foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
  }
  foreach lef [setting FLAT_LEFS] {
    read_lef $lef
  }
  read_def $::env(FLAT_PLACED_DEF)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file [setting FLAT_TOP_SPEF]
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [setting FLAT_TOP_NETLIST]
  puts "flat timing: placed top written to $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TOP_SPEF)"
  exit
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS propagated]
file mkdir [file dirname [setting FLAT_FIGURES]]
set figures [open $::env(FLAT_FIGURES) w]
puts "flat timing: mode $mode, corner $corner, $clocks clocks"
figure mode $mode
figure corner $corner
figure clocks $clocks

# Read the libraries and link the hierarchy
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [setting FLAT_TOP_NETLIST]
read_verilog [setting FLAT_SLICE_NETLIST]
link_design -hier mrg_top
set slices [get_cells -filter "ref_name == mrg_slice"]
if {[llength $slices] == 0} {
  error "flat timing: the top netlist holds no mrg_slice instance"
}
figure slices [llength $slices]

# Read the parasitics of every slice, then the top's own
foreach slice $slices {
  read_spef -path [get_full_name $slice] [setting FLAT_SLICE_SPEF]
}
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  figure top_parasitics $::env(FLAT_TOP_SPEF)
} else {
  figure top_parasitics none
}
report_parasitic_annotation

# Read the mode's constraints against the built tree
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "flat timing: FLAT_CLOCKS is $clocks, not propagated or ideal"
}
read_sdc [setting FLAT_SDC]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Restate the exceptions on slice pins
# The timer takes no hierarchical pin as a start or end point and drops such
# -from and -to lists with a warning, so each one is given again as -through,
# which holds the same paths once the slice is flat.
set restated 0
foreach line [constraint_lines $::env(FLAT_SDC)] {
  if {[regexp {^\s*set_false_path\s+-(?:to|from)\s+(\[get_pins\s+[^\]]*\])\s*$} $line -> pins]} {
    set_false_path -through [subst $pins]
    puts "flat timing: restated as -through: $line"
    incr restated
  }
}
figure restated_exceptions $restated

# Apply the slice's own constraints inside every slice
# Derates of library cells (the SRAM's typical-only view) hold in every
# slice as written. Case values on slice ports must arrive through the top,
# and are checked. Clocks, derates and uncertainty repeat the top's, and
# port delays, loads and drivers give way to the paths of the top.
set case_misses 0
set left_out {}
foreach line [constraint_lines [setting FLAT_SLICE_SDC]] {
  set command [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
  if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s[^\]]*\]\s*$} $line]} {
    eval $line
    puts "flat timing: slice constraint applied: [string trim $line]"
  } elseif {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
    foreach slice $slices {
      set name [get_full_name $slice]/$port
      set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
      if {[llength $loads] == 0} {
        error "flat timing: $name reaches no cell"
      }
      set arrived [sta::pin_sim_logic_value [lindex $loads 0]]
      if {$arrived ne $value} {
        puts "flat timing: $name is $arrived, the slice's $mode constraints want $value"
        incr case_misses
      }
    }
  } elseif {[string match {set_*} $command] || [string match {create_*} $command]} {
    dict incr left_out $command
  }
}
puts "flat timing: slice constraints left out: $left_out"
figure slice_case_misses $case_misses

# Report setup and hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
foreach side {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    figure ${name}_endpoint [get_full_name [$path pin]]
  }
}

# Time the paths from scan_en where the mode leaves it free
# Every mode but shift holds scan_en by case analysis. Where it is free, its
# worst paths to the scan flops and clock gates are reported against its
# port budget, and a mode that leaves it free with no timed path fails.
set scan_enable [get_ports scan_en]
set scan_enable_loads [get_pins -quiet -of_objects [get_nets -of_objects $scan_enable] -filter "direction == input"]
if {[llength $scan_enable_loads] == 0} {
  error "flat timing: scan_en reaches no cell"
}
set scan_enable_value [sta::pin_sim_logic_value [lindex $scan_enable_loads 0]]
if {$scan_enable_value ni {0 1}} {
  foreach side {max min} name {setup hold} {
    set path [lindex [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "flat timing: scan_en is free in mode $mode but no $name path from it is timed"
    }
    figure scan_en_${name}_ps [format %.1f [get_property $path slack]]
    figure scan_en_${name}_endpoint [get_full_name [$path pin]]
  }
  report_checks -from $scan_enable -path_delay max -digits 1
  report_checks -from $scan_enable -path_delay min -digits 1
} else {
  figure scan_en_held $scan_enable_value
}

# Measure clock arrival at every register and SRAM clock pin
# Arrivals are late ones, from the ideal edge at the clk port. The SRAMs
# count for insertion delay only, since their clocks are built early on
# purpose, and clock gates are no registers.
set core_clock [get_clocks clk]
set registers {}
foreach pin [all_registers -clock_pins -clock $core_clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[lsearch -exact [lmap output $outputs {sta::is_clock $output}] 1] < 0} {
    lappend registers $pin
  }
}
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1"] -filter "is_clock == 1"]
figure registers [llength $registers]
figure macro_clock_pins [llength $macro_pins]
if {[llength $registers] == 0 || [llength $macro_pins] == 0} {
  error "flat timing: no register or no SRAM clock pin on clk"
}
set latest {0 ""}
set register_late {}
foreach pin [concat $registers $macro_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
foreach pin $registers {
  lappend register_late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set register_late [lsort -real -index 0 $register_late]
figure insertion_ps [format %.1f [lindex $latest 0]]
figure insertion_pin [lindex $latest 1]
figure register_arrival_min_ps [format %.1f [lindex $register_late 0 0]]
figure register_arrival_min_pin [lindex $register_late 0 1]
figure register_arrival_max_ps [format %.1f [lindex $register_late end 0]]
figure register_arrival_max_pin [lindex $register_late end 1]
figure skew_ps [format %.1f [expr {[lindex $register_late end 0] - [lindex $register_late 0 0]}]]

# Read the slew at every pin of the clock network where a limit is given
if {[info exists ::env(FLAT_CLOCK_SLEW_PS)] && $::env(FLAT_CLOCK_SLEW_PS) ne ""} {
  set limit $::env(FLAT_CLOCK_SLEW_PS)
  set worst {0 ""}
  set over 0
  set tree_pins {}
  foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  figure clock_tree_pins [llength $tree_pins]
  figure clock_slew_limit_ps $limit
  figure clock_slew_max_ps [format %.1f [lindex $worst 0]]
  figure clock_slew_max_pin [lindex $worst 1]
  figure clock_slew_pins_over $over
}

# Estimate scan shift power where asked
# Each scan flop output toggles in half the shift cycles, as random scan data
# would. The SRAMs are counted apart, because the specification takes a
# power of its own for each in place of their Liberty power.
if {[info exists ::env(FLAT_SHIFT_POWER)] && $::env(FLAT_SHIFT_POWER)} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_power_activity -input -activity 0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock clk
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -activity 0.5 -duty 0.5 -clock clk
  report_power
  set memories {}
  foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    dict set memories [get_full_name $cell] 1
  }
  set level_mw [dict create top 0.0]
  set level_srams [dict create top 0]
  foreach slice $slices {
    dict set level_mw [get_full_name $slice] 0.0
    dict set level_srams [get_full_name $slice] 0
  }
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set level [lindex [split $name /] 0]
    if {![dict exists $level_mw $level]} {
      set level top
    }
    if {[dict exists $memories $name]} {
      dict incr level_srams $level
      continue
    }
    dict set level_mw $level [expr {[dict get $level_mw $level] + 1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  figure scan_flops [llength $scan_flops]
  figure shift_period_ps [get_property $core_clock period]
  dict for {level mw} $level_mw {
    figure shift_cells_mw/$level [format %.3f $mw]
    figure shift_srams/$level [dict get $level_srams $level]
  }
}

figure complete 1
close $figures
puts "flat timing: figures in $::env(FLAT_FIGURES)"
