# Port buffers kept through every repair

# Mark the buffer on each signal port's net as untouchable. The database
# keeps the mark for the later stages. Without it the repair after the
# clock tree rebuilt logic through the buffers of four slice inputs, and
# sign-off wants a buffer at every port.
proc keep_port_buffers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  puts "port buffers: [llength $names] kept"
  return $names
}
