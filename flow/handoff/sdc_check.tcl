# Hand-off constraints, read alone

# CHECK_SDC names one mode's constraints, CHECK_NETLIST the level's netlist,
# CHECK_TOP its module and CHECK_LIBS the Liberty files. CHECK_SPEF, where
# set, is read too, so that the package's parasitics are seen to load.
set sdc $::env(CHECK_SDC)
set inputs [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $sdc]]
if {[info exists ::env(CHECK_SPEF)]} {
  lappend inputs $::env(CHECK_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "SDC check: FAIL no file $file"
    exit 1
  }
}

# Libraries and netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "SDC check: read [file tail $::env(CHECK_SPEF)]"
}

# The constraints alone
puts "SDC check: reading [file tail $sdc]"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  puts "SDC check: FAIL [file tail $sdc]: $error"
  exit 1
}

# An error, or an object that matches nothing, fails. So does a pin in a
# -from or -to list that starts or ends no path, because the timer only
# warns and the exception then holds nothing there. Other warnings are
# counted by their code.
set lines [split $messages "\n"]
set fatal [lsearch -all -inline -regexp $lines {^Error|not found|no valid objects|is not a valid (start point|endpoint)}]
set warnings [dict create]
foreach line [lsearch -all -inline -regexp $lines {^Warning [0-9]+:}] {
  dict incr warnings [lindex [split $line :] 0]
}
foreach line $fatal {
  puts "SDC check: $line"
}

# Endpoints with a required time, after a full timing update
report_wns
set constrained 0
set endpoints 0
foreach pin [sta::endpoints] {
  incr endpoints
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF"} {
    incr constrained
  }
}
set counts [join [lmap {code count} $warnings {string cat "$count of $code"}] ", "]
puts "SDC check: [file tail $sdc] constrains $constrained of $endpoints endpoints, [llength $fatal] errors,\
  warnings: [expr {[dict size $warnings] ? $counts : "none"}]"
if {[llength $fatal] || $constrained == 0} {
  puts "SDC check: FAIL [file tail $sdc]"
  exit 1
}
puts "SDC check: PASS [file tail $sdc]"
