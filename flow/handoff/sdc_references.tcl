# Port delay references of one mode

# The constraints measure port budgets from the register whose clock arrives
# nearest the mean of the routed tree. This session loads the routed layout
# at the slow and fast corners, reads the mode's constraints as sign-off
# does, and writes the register clock pin that each clock's port delays
# count from, so that the hand-off constraints can name it.

# Libraries of both corners as the flow lists them, a hardened block's
# views among them
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REFERENCE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Routed layout and its parasitics
read_db $::env(REFERENCE_LAYOUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}

# The mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

# One reference pin for each clock
set listing [open $::env(REFERENCE_OUT) w]
foreach clock $::env(REFERENCE_CLOCKS) {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "SDC references: clock $clock has no reference pin ($words)"
  }
  set pin [get_full_name [lindex $words 3]]
  puts $listing "reference $clock $pin"
  puts "SDC references: $clock port delays count from $pin"
}
close $listing
