# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name,
# with SE on scan_en and SI left open for the stitch after global placement.
# The masters differ in pins, so each flop is made anew rather than swapped.
# SCAN_EXCLUDE may name instances that stay off the chains (glob patterns).
set block [ord::get_db_block]
set db [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "Scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flops first, since the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Replace each flop, keeping its name and nets
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "Scan swap: no master $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Count what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $swapped flops now SDFH, [llength $excluded] exclusion patterns, $plain flops or latches left plain"
